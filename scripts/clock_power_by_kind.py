#!/usr/bin/env python3
"""Clock network power by cell kind, from a sign-off run's power folder.

Reads power/clocks.log (the instances in the clock group, one 'GROUP clock <instance>' line each, besides the
clocks' 'CLOCK' lines and the closing 'SCRIPT FINISHED') and
power/instances.tsv (internal, switching and leakage power per instance, in W) of `signoff run`, and writes
one CSV row a kind: cells, internal, switching, leakage and total in mW. The kinds come from the names that
the clock tree stage gives its cells:

  upper   tree buffers above the leaves (clkbuf_0_*, clkbuf_2_*, clkbuf_4_*, clkbuf_regs_*, clkbuf_branch_*)
  leaf    leaf buffers (clkbuf_leaf_*, clkbuf_split_*)
  delay   delay cells of the balancing chains (clkbuf_delay_*)
  gate    clock gates and their copies (ICG cells)
  sram    the SRAMs' own clock buffers (clkbuf_macro_*)
  other   any other cell in the clock group (repair buffers on the port net, spare inverters)

Usage: clock_power_by_kind.py POWER_DIR [CSV]
Fails when a file is missing, a line does not parse, or a clock instance has no power row.
"""
import csv
import re
import sys
from collections import OrderedDict

KINDS = ("upper", "leaf", "delay", "gate", "sram", "other")


def kind_of(instance, cell):
    if instance.startswith("clkbuf_delay_"):
        return "delay"
    if instance.startswith("clkbuf_macro_"):
        return "sram"
    if cell.startswith("ICG"):
        return "gate"
    if instance.startswith(("clkbuf_leaf_", "clkbuf_split_")):
        return "leaf"
    if instance.startswith("clkbuf_"):
        return "upper"
    return "other"


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: clock_power_by_kind.py POWER_DIR [CSV]")
    folder = sys.argv[1]
    clock = []
    with open(f"{folder}/clocks.log") as log:
        for number, line in enumerate(log, 1):
            if not line.strip():
                continue
            if re.fullmatch(r"CLOCK \S+ \S+ \d+|SCRIPT FINISHED", line.strip()):
                continue
            match = re.fullmatch(r"GROUP (\w+) (\S+)", line.strip())
            if not match:
                sys.exit(f"clocks.log line {number} does not parse: {line.strip()}")
            if match.group(1) == "clock":
                clock.append(match.group(2))
    if not clock:
        sys.exit("clocks.log names no clock instance")
    rows = {}
    with open(f"{folder}/instances.tsv") as table:
        for row in csv.DictReader(table, delimiter="\t"):
            rows[row["instance"]] = row
    totals = OrderedDict((kind, [0, 0.0, 0.0, 0.0]) for kind in KINDS)
    for instance in clock:
        if instance not in rows:
            sys.exit(f"no power row for clock instance {instance}")
        row = rows[instance]
        entry = totals[kind_of(instance, row["cell"])]
        entry[0] += 1
        entry[1] += float(row["internal_w"]) * 1e3
        entry[2] += float(row["switching_w"]) * 1e3
        entry[3] += float(row["leakage_w"]) * 1e3
    out = open(sys.argv[2], "w") if len(sys.argv) == 3 else sys.stdout
    out.write(f"# Written by scripts/clock_power_by_kind.py from {folder}; mW\n")
    out.write("kind,cells,internal,switching,leakage,total\n")
    sums = [0, 0.0, 0.0, 0.0]
    for kind, (cells, internal, switching, leakage) in totals.items():
        out.write(f"{kind},{cells},{internal:.3f},{switching:.3f},{leakage:.3f},"
                  f"{internal + switching + leakage:.3f}\n")
        sums = [sums[0] + cells, sums[1] + internal, sums[2] + switching, sums[3] + leakage]
    out.write(f"all,{sums[0]},{sums[1]:.3f},{sums[2]:.3f},{sums[3]:.3f},{sums[1] + sums[2] + sums[3]:.3f}\n")


if __name__ == "__main__":
    main()
