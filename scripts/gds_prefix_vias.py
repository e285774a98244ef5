#!/usr/bin/env python3
"""Give a block's via cells in its GDS the block's name as a prefix."""
# The flow names the GDS cell of each DEF via after the via alone, and the
# bank and the top can hold vias of one name with different pads. When the
# bank's GDS is merged into the top's, cells of one name are joined, and each
# level then draws the other's pads too.
import sys

import klayout.db as db

if len(sys.argv) != 4:
    sys.exit("usage: gds_prefix_vias.py SOURCE.gds TARGET.gds PREFIX")
source, target, prefix = sys.argv[1:]

layout = db.Layout()
layout.read(source)
renamed = 0
for cell in layout.each_cell():
    if cell.name.startswith("VIA_"):
        cell.name = f"{prefix}_{cell.name}"
        renamed += 1
if renamed == 0:
    sys.exit(f"{source}: no via cell to rename")

layout.write(target)
print(f"{target}: {renamed} via cells renamed to {prefix}_VIA_*")
