#!/usr/bin/env python3
"""Write a copy of a block's GDS with one standard cell of the top cell moved east by one site (0.48 um).

The first placed kit cell other than fill is taken unless one is named. The layer comparison of a metal-only
round must fail this copy on its cell placements.
usage: moved_cell_gds.py BLOCK.gds MOVED.gds [CELL_NAME]
"""
import re
import sys

import klayout.db as kdb

SITE_WIDTH_UM = 0.48

if len(sys.argv) not in (3, 4):
    sys.exit(__doc__.strip().splitlines()[-1])
layout = kdb.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
wanted = sys.argv[3] if len(sys.argv) == 4 else None

moved = None
for inst in top.each_inst():
    name = layout.cell(inst.cell_index).name
    if wanted is not None and name != wanted:
        continue
    if wanted is None and (not name.startswith("sg13g2_") or re.match(r"^sg13g2_(fill|decap)", name)):
        continue
    moved = inst
    break
if moved is None:
    sys.exit(f"error: no {wanted or 'kit cell'} placed in the top cell of {sys.argv[1]}")

before = str(moved.trans)
moved.transform(kdb.Trans(kdb.Vector(round(SITE_WIDTH_UM / layout.dbu), 0)))
layout.write(sys.argv[2])
print(f"{layout.cell(moved.cell_index).name} at {before} moved to {moved.trans}")
