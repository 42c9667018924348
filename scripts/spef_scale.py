#!/usr/bin/env python3
"""Writes a SPEF with every capacitance scaled by a factor, in the unit of the input.

The input must state *C_UNIT 1 PF. Capacitances stand in *D_NET headers and in the
*CAP sections (ground and coupling); resistances and names are copied unchanged.
"""
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("input")
parser.add_argument("output")
parser.add_argument("factor", type=float)
args = parser.parse_args()


def fail(message):
    sys.exit(f"spef_scale.py: {args.input}: {message}")


def scaled(value, number):
    try:
        return f"{float(value) * args.factor:.6g}"
    except ValueError:
        fail(f"line {number}: no capacitance in '{value}'")


units = 0
nets = 0
section = ""
with open(args.input) as source, open(args.output, "w") as target:
    for number, line in enumerate(source, 1):
        words = line.split()
        if words[:1] == ["*C_UNIT"]:
            if words[1:] != ["1", "PF"]:
                fail(f"line {number}: unit {' '.join(words[1:])}, expected 1 PF")
            units += 1
        elif words[:1] == ["*D_NET"]:
            if len(words) != 3:
                fail(f"line {number}: unparsed *D_NET line")
            line = f"*D_NET {words[1]} {scaled(words[2], number)}\n"
            nets += 1
        elif words[:1] in (["*CAP"], ["*RES"], ["*CONN"], ["*END"]):
            section = words[0]
        elif section == "*CAP" and words:
            if len(words) not in (3, 4):
                fail(f"line {number}: unparsed capacitance line")
            line = " ".join(words[:-1] + [scaled(words[-1], number)]) + "\n"
        target.write(line)
if units != 1 or nets == 0:
    fail(f"{units} *C_UNIT lines and {nets} nets")
print(f"spef_scale.py: {nets} nets scaled by {args.factor} into {args.output}")
