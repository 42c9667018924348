#!/usr/bin/env python3
# One transistor gate of 0.26 um2 on a Metal2 wire of 90 um2, a metal ratio
# of about 350 against the technology's 200. --diode places an N+ diode of
# 1 um2 on the same net: "metal1" joins it on Metal1 beside the gate, so it
# guards the wire from Metal1 on; "metal3" joins it only through a Metal3
# bridge, so the Metal2 wire was etched before the diode joined it; "none"
# leaves the gate bare.
import argparse

import klayout.db as db

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)

parser = argparse.ArgumentParser()
parser.add_argument("--diode", choices=("none", "metal1", "metal3"), required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_gate")
layers = {spec: layout.layer(*spec) for spec in (ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2, VIA2, METAL3)}


def box(spec, left, bottom, right, top_edge):
    top.shapes(layers[spec]).insert(db.DBox(left, bottom, right, top_edge))


# the transistor: a gate 0.13 um long and 2 um wide, its poly led up to a
# contact, Metal1 and a via onto the long Metal2 wire
box(ACTIV, 0.0, 0.0, 1.0, 2.0)
box(GATPOLY, 0.435, -0.3, 0.565, 2.9)
box(GATPOLY, 0.35, 2.9, 0.65, 3.5)
box(CONT, 0.42, 3.12, 0.58, 3.28)
box(METAL1, 0.3, 3.0, 0.7, 3.4)
box(VIA1, 0.405, 3.105, 0.595, 3.295)
box(METAL2, 0.3, 3.05, 300.3, 3.35)

# the diode: N+ Activ outside any well, with a contact and Metal1
if args.diode != "none":
    box(ACTIV, 5.0, 5.0, 6.0, 6.0)
    box(CONT, 5.42, 5.42, 5.58, 5.58)
    box(METAL1, 5.3, 5.3, 5.7, 5.7)
if args.diode == "metal1":
    box(METAL1, 0.3, 3.0, 0.7, 5.7)
    box(METAL1, 0.3, 5.3, 5.7, 5.7)
elif args.diode == "metal3":
    # diode island on Metal1 and Metal2, joined to the wire on Metal3
    box(VIA1, 5.405, 5.405, 5.595, 5.595)
    box(METAL2, 5.3, 5.3, 5.7, 5.7)
    box(VIA2, 5.405, 5.405, 5.595, 5.595)
    box(VIA2, 5.405, 3.105, 5.595, 3.295)
    box(METAL3, 5.3, 3.0, 5.7, 5.7)

layout.write(args.out)
print(f"antenna_gate: {args.out}, diode {args.diode}")
