#!/usr/bin/env python3
"""Counts the cells of a synthesized netlist: logic cells, buffers, ties, macros.

Buffers are sg13g2_buf_* and sg13g2_dlygate*; ties sg13g2_tiehi and sg13g2_tielo;
macros the kit's RM_IHPSG13_* memories and the blocks named by --block. Every other sg13g2 cell counts as logic.
An instance of a cell outside the kit and not a module of the netlist fails the count.
"""
import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist", nargs="+")
parser.add_argument("--block", action="append", default=[], help="a hardened block, counted as a macro")
parser.add_argument("--units", action="store_true",
                    help="also count the logic cells of each unit, by the instance path in Yosys's module names")
args = parser.parse_args()

module_start = re.compile(r"^\s*module\s+(\\?\S+?)\s*[(;]")
units = collections.Counter()
instance = re.compile(r"^\s*(\\?[A-Za-z_][\w$\\.\[\]]*)\s+(?:#\(.*?\)\s*)?(\\?[A-Za-z_][\w$\\.\[\]]*)\s*\(")
total = collections.Counter()
for path in args.netlist:
    text = open(path).read()
    modules = set(re.findall(r"^\s*module\s+(\\?\S+?)\s*[(;]", text, re.M))
    unit = ""
    for line in text.splitlines():
        start = module_start.match(line)
        if start:
            # a module of the hierarchy is named type$top.u_unit.path
            name = start.group(1).lstrip("\\")
            path = name.split("$", 1)[1].split(".") if "$" in name else []
            unit = path[1] if len(path) > 1 else name
            continue
        match = instance.match(line)
        if not match:
            continue
        cell = match.group(1)
        if cell in ("module", "input", "output", "wire", "assign", "reg", "inout") or cell in modules:
            continue
        if cell.startswith("sg13g2_buf_") or cell.startswith("sg13g2_dlygate"):
            total["buffers"] += 1
        elif cell in ("sg13g2_tiehi", "sg13g2_tielo"):
            total["ties"] += 1
        elif cell.startswith("RM_IHPSG13_") or cell in args.block:
            total["macros"] += 1
        elif cell.startswith("sg13g2_"):
            total["logic"] += 1
            units[unit] += 1
            if "dfr" in cell or "sdf" in cell or "dll" in cell:
                total["flops"] += 1
        else:
            sys.exit(f"count_cells.py: {path}: instance of unknown cell {cell}")
if total["logic"] == 0:
    sys.exit("count_cells.py: no logic cell found")
for key in ("logic", "flops", "buffers", "ties", "macros"):
    print(f"{key} {total[key]}")
if args.units:
    for unit, count in sorted(units.items(), key=lambda item: -item[1]):
        print(f"unit {unit} {count}")
