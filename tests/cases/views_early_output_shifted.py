#!/usr/bin/env python3
"""Shift one output's early clock-to-output later in a copy of the block's early Liberty"""
# Expected failure: clock-to-output-early chn_cmd_valid

import re
import sys

PORT = "chn_cmd_valid"
SHIFT_PS = 2.0

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

# Find the port's clock-to-output arc
start = text.find(f'pin("{PORT}")')
if start < 0:
    sys.exit(f"views case: {PORT} is not in {source}")
end = text.find("pin(", start + 1)
body = text[start:end]
arc = re.search(r"timing_type : rising_edge;.*?\n      \}", body, re.S)
if not arc:
    sys.exit(f"views case: {PORT} has no clock-to-output arc in {source}")

# Add the shift to every point of its delay tables, leaving the transition tables as they are
def shifted_table(match):
    values = ",".join(f"{float(value) + SHIFT_PS:.5f}" for value in match.group(2).split(","))
    return f'{match.group(1)}values("{values}")'


edited, count = re.subn(r'(cell_(?:rise|fall)\(\w+\) \{\s*index_1\("[^"]*"\);\s*)values\("([^"]+)"\)',
                        shifted_table, arc.group(0))
if count != 2:
    sys.exit(f"views case: {PORT} has {count} delay tables instead of 2 in {source}")
body = body[:arc.start()] + edited + body[arc.end():]
with open(target, "w") as handle:
    handle.write(text[:start] + body + text[end:])
print(f"views case: {PORT} early clock-to-output shifted later by {SHIFT_PS:.0f} ps in {target}")
