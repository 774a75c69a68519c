#!/usr/bin/env python3
# One standard cell moved by a site
# Usage: $PYTHON_EXE tests/cases/xor_cell_moved.py IN.gds OUT.gds

import sys

import klayout.db as db

SITE_NM = 54

source, target = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(source)
top = layout.top_cells()[0]

# Shift the first NAND2 instance of the top cell east by one placement site
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    if name.startswith("NAND2x1_ASAP7_75t"):
        before = instance.trans
        instance.transform(db.Trans(int(SITE_NM / (layout.dbu * 1000)), 0))
        print(f"xor_cell_moved: {name} moved from {before} to {instance.trans}")
        break
else:
    sys.exit("xor_cell_moved: no NAND2 instance in the top cell")

layout.write(target)
print(f"xor_cell_moved: wrote {target}")
