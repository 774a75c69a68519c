#!/usr/bin/env bash
# Unit benches of single modules
# With --case FILE, FILE is a sed script for a copy of one bench (named on its line "# Bench: NAME"), and the
# run passes only when that copy fails with the message on its line "# Expected failure: TEXT".
set -euo pipefail
cd "$(dirname "$0")/../.."
out=build/unit
mkdir -p "$out"

case_file=""
if [ "${1:-}" = "--case" ]; then
  case_file=${2:-}
  if [ ! -f "$case_file" ]; then
    echo "unit: FAIL case ${case_file:-(none given)} does not exist"
    exit 1
  fi
fi

# Build kit-cell models for the flavours the RTL instantiates
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
{
  cat "$cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v
  cat "$cells"/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
  cat "$cells"/asap7sc7p5t_INVBUF_RVT_TT_201020.v
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$cells"/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$cells"/asap7sc7p5t_INVBUF_RVT_TT_201020.v
} > "$out/kit_cells.v"

rtl=$(ls rtl/*.sv | grep -v '/gsu\.sv$')

# Build one bench into its folder; returns non-zero when it does not build
build() {
  local top=$1 source=$2 dir=$3
  echo "unit: building $top${case_file:+ (case $(basename "$case_file"))}"
  verilator --binary --timing -j 2 --top-module "$top" -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    --Mdir "$dir" "$source" $rtl tb/models/*.sv "$out/kit_cells.v" > "$dir.build.log" 2>&1
}

if [ -n "$case_file" ]; then
  top=$(sed -n 's/^# Bench: *//p' "$case_file")
  expected=$(sed -n 's/^# Expected failure: *//p' "$case_file")
  if [ -z "$top" ] || [ ! -f "tests/unit/$top.sv" ] || [ -z "$expected" ]; then
    echo "unit: FAIL $case_file names no bench of tests/unit or no expected failure"
    exit 1
  fi
  name=$(basename "$case_file" .sed)
  copy=$out/$name/$top.sv
  mkdir -p "$out/$name"
  sed -f "$case_file" "tests/unit/$top.sv" > "$copy"
  if cmp -s "tests/unit/$top.sv" "$copy"; then
    echo "unit: FAIL the case $case_file changed nothing"
    exit 1
  fi
  diff "tests/unit/$top.sv" "$copy" | grep '^[<>]' || true
  if ! build "$top" "$copy" "$out/$name/obj"; then
    echo "unit: FAIL the copy of $top for $case_file does not build, see $out/$name/obj.build.log"
    exit 1
  fi
  timeout 300 "$out/$name/obj/V$top" > "$out/$name.log" 2>&1 || true
  if grep -q "^UNIT FAIL .*$expected" "$out/$name.log" && ! grep -qx "UNIT PASS" "$out/$name.log"; then
    echo "unit: $case_file failed as expected: $(grep -c "^UNIT FAIL .*$expected" "$out/$name.log") checks on '$expected'"
    exit 0
  fi
  echo "unit: FAIL $case_file was not caught on '$expected', see $out/$name.log"
  tail -n 5 "$out/$name.log"
  exit 1
fi

failed=0
for bench in tests/unit/*_tb.sv; do
  top=$(basename "$bench" .sv)
  if ! build "$top" "$bench" "$out/$top"; then
    echo "unit: $top does not build, see $out/$top.build.log"
    failed=$((failed + 1))
    continue
  fi
  echo "unit: running $top"
  if timeout 300 "$out/$top/V$top" > "$out/$top.log" 2>&1 && grep -qx "UNIT PASS" "$out/$top.log" \
     && ! grep -q "UNIT FAIL\|%Error\|Assertion failed" "$out/$top.log"; then
    echo "unit: $top passed"
  else
    echo "unit: $top FAILED, see $out/$top.log"
    tail -n 5 "$out/$top.log"
    failed=$((failed + 1))
  fi
done
total=$(ls tests/unit/*_tb.sv | wc -l)
echo "$((total - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
