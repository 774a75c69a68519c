#!/usr/bin/env bash
# Compare the stage databases of two builds, stage by stage, by the hash of each file's content
# Usage: scripts/compare_builds.sh BUILD_A BUILD_B [STAGE ...]   (each BUILD is a folder such as build/gsu)
# Prints one line a stage and exits 1 if a database is missing in either build or any pair differs.
set -euo pipefail
if [ $# -lt 2 ]; then
  echo "usage: $0 BUILD_A BUILD_B [STAGE ...]" >&2
  exit 2
fi
a=$1
b=$2
shift 2
stages=("$@")
if [ ${#stages[@]} -eq 0 ]; then
  stages=(2_1_floorplan 2_2_macros 2_3_pins 2_4_pdn 3_1_gplace 3_2_spares 3_3_scan 3_4_place 3_5_stitch 4_1_cts
    4_2_repair 4_3_shift 5_1_grt 5_2_route 5_2_rebuffer 5_3_eco 5_3_shift 5_4_fill 6_final)
fi
status=0
for stage in "${stages[@]}"; do
  for build in "$a" "$b"; do
    if [ ! -f "$build/$stage.odb" ]; then
      echo "compare_builds: $stage: $build/$stage.odb is missing"
      status=1
      continue 2
    fi
  done
  ha=$(sha256sum "$a/$stage.odb" | cut -c1-16)
  hb=$(sha256sum "$b/$stage.odb" | cut -c1-16)
  if [ "$ha" = "$hb" ]; then
    echo "compare_builds: $stage: equal ($ha)"
  else
    echo "compare_builds: $stage: differs ($ha, $hb)"
    status=1
  fi
done
exit $status
