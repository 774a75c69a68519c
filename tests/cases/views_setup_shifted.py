#!/usr/bin/env python3
"""Shift one setup arc in a copy of the block's Liberty"""
# Expected failure: setup chn_cmd_ready

import re
import sys

PORT = "chn_cmd_ready"
SHIFT_PS = 20.0

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

# Find the port's setup arc and add the shift to its rise and fall constraints
start = text.find(f'pin("{PORT}")')
if start < 0:
    sys.exit(f"views case: {PORT} is not in {source}")
end = text.find("pin(", start + 1)
body = text[start:end]
arc = re.search(r"timing_type : setup_rising;.*?\n      \}", body, re.S)
if not arc:
    sys.exit(f"views case: {PORT} has no setup arc in {source}")


def shifted(match):
    return f'values("{float(match.group(1)) + SHIFT_PS:.5f}")'


edited = re.sub(r'values\("([-0-9.]+)"\)', shifted, arc.group(0))
body = body[:arc.start()] + edited + body[arc.end():]
with open(target, "w") as handle:
    handle.write(text[:start] + body + text[end:])
print(f"views case: {PORT} setup shifted by {SHIFT_PS:.0f} ps in {target}")
