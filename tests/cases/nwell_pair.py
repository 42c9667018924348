#!/usr/bin/env python3
# two NWells side by side, each with its own N+ tap, contact and Metal1;
# --tied joins both taps on one Metal1 strap, so both wells are one net
import argparse

import klayout.db as db

NWELL = (31, 0)
ACTIV = (1, 0)
CONT = (6, 0)
METAL1 = (8, 0)

parser = argparse.ArgumentParser()
parser.add_argument("--gap", type=float, required=True, help="um between the wells")
parser.add_argument("--tied", action="store_true")
parser.add_argument("--out", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("nwell_pair")
layers = {spec: layout.layer(*spec) for spec in (NWELL, ACTIV, CONT, METAL1)}


def box(spec, left, bottom, right, top_edge):
    top.shapes(layers[spec]).insert(db.DBox(left, bottom, right, top_edge))


# wells of 2 um width stay below the 2.99 um from which the deck derives
# nBuLay under an NWell, so only the NWell rules see them
centres = []
for left in (0.0, 2.0 + args.gap):
    centre = left + 1.0
    centres.append(centre)
    box(NWELL, left, 0.0, left + 2.0, 4.0)
    box(ACTIV, centre - 0.3, 1.7, centre + 0.3, 2.3)
    box(CONT, centre - 0.08, 1.92, centre + 0.08, 2.08)
    box(METAL1, centre - 0.2, 1.8, centre + 0.2, 2.2)

if args.tied:
    box(METAL1, centres[0] - 0.2, 1.8, centres[1] + 0.2, 2.2)

layout.write(args.out)
print(f"nwell_pair: {args.out}, gap {args.gap} um, {'one net' if args.tied else 'two nets'}")
