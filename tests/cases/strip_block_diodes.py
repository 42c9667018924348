#!/usr/bin/env python3
# A copy of a final layout without the antenna diodes that block_diodes.tcl
# placed: each sg13g2_antennanp instance whose cell, placement origin and
# orientation match a line of --list (written by strip_block_diodes.tcl from the final
# databases) is deleted; the flow's own repair diodes stay.
import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--list", required=True, nargs="+")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# DEF orientations as KLayout's rotation codes (mirror in x, then rotate)
ORIENT = {"R0": 0, "R180": 2, "MX": 4, "MY": 6}

wanted = {}
for path in args.list:
    for line in open(path):
        cell, x, y, orient = line.split()
        wanted.setdefault(cell, set()).add((int(x), int(y), orient))

layout = db.Layout()
layout.read(args.gds)
if layout.dbu != 0.001:
    sys.exit(f"strip_block_diodes: database unit {layout.dbu}, not 0.001")
diode = layout.cell("sg13g2_antennanp")
if diode is None:
    sys.exit("strip_block_diodes: no sg13g2_antennanp cell in the layout")
removed = 0
for name, places in wanted.items():
    cell = layout.cell(name)
    if cell is None:
        sys.exit(f"strip_block_diodes: no cell {name} in the layout")
    for inst in list(cell.each_inst()):
        if inst.cell_index != diode.cell_index():
            continue
        origin = inst.trans.disp
        for orient, code in ORIENT.items():
            if inst.trans.rot == code and (origin.x, origin.y, orient) in places:
                inst.delete()
                removed += 1
                break
total = sum(len(places) for places in wanted.values())
print(f"strip_block_diodes: removed {removed} of {total} block diodes")
if removed != total:
    sys.exit("strip_block_diodes: not every block diode was found in the layout")
layout.write(args.out)
