#!/usr/bin/env python3
"""Antenna rules of IHP's KLayout deck on a full layout, macro contents
included, in a stricter reading: a diode, or a driver's diffusion, guards a
gate only from the metal layer on which it joins the gate's net.

The kit's antenna deck gives a net a diode wherever any of its layers joins
one, so a wire etched before the driver or diode joined it passes. This
check writes a run-time copy of that deck in which each layer's ratio counts
unless a diode of more than 0.16 um2 is joined through that layer and the
ones below it. An Ant.b item up to ACCEPT (220, against the technology's
200) is listed and accepted, the acceptance level set for this reading;
every other item fails.
"""
import argparse
import collections
import os
import re
import shutil
import sys

from klayout_deck import read_report, report_items, require_shapes, run_deck

# the deck's cumulative ratio of each category
METALS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
          "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
VIAS = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
        "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}
RATIO_KEYS = {f"Ant.b_{name}": key for name, key in METALS.items()}
RATIO_KEYS.update({f"Ant.d_{name}": key for name, key in VIAS.items()})
RULES = ["Ant.a", "Ant.c"] + [f"Ant.b_{name}" for name in METALS] + [f"Ant.d_{name}" for name in VIAS] \
    + ["Ant.g", "Ant.h", "Ant.i"]

# the deck's text that the stricter reading replaces; each must occur once
EDITS = [
    ("the diode flag", "put('has_diode', area(d) > 0.16 ? 1 : 0)", "put('has_diode', 0)"),
    ("the diode among each layer's inputs", "{ var => eval(layer.to_s) },", "{ \"d\" => diode, var => eval(layer.to_s) },"),
    ("each layer's ratio", "\"put('#{ratio_name}', area(#{var}) / area)\"",
     "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\""),
]

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--deck-dir", required=True, help="the kit's KLayout rule_decks folder")
parser.add_argument("--out", required=True)
parser.add_argument("--accept", type=float, default=220.0)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--timeout", type=int, default=7200)
parser.add_argument("--klayout", default="klayout")
parser.add_argument("--list", type=int, default=40, help="items listed by name")
args = parser.parse_args()


def fail(message, code=2):
    print(f"antenna-strict: {message}")
    print("antenna-strict: FAIL, the antenna rules did not run to the end")
    sys.exit(code)


deck = os.path.join(args.deck_dir, "antenna.drc")
for what, path in (("layout", args.gds), ("deck", deck)):
    if not os.path.isfile(path):
        fail(f"missing {what}: {path}")
if not shutil.which(args.klayout):
    fail(f"missing tool: {args.klayout}")

# the stricter copy, outside the kit, reading the kit's rule values
os.makedirs(args.out, exist_ok=True)
text = open(deck).read()
for what, old, new in EDITS:
    count = text.count(old)
    if count != 1:
        fail(f"{what}: found {count} times in {deck}, not once")
    text = text.replace(old, new)
text, count = re.subn(r"^ *script_dir = .*$", f"  script_dir = '{os.path.abspath(args.deck_dir)}'", text, flags=re.M)
if count != 1:
    fail(f"the script_dir line: found {count} times in {deck}, not once")
strict = os.path.join(args.out, "antenna_strict.drc")
with open(strict, "w") as file:
    file.write(text)

report = os.path.join(args.out, f"{args.top}.lyrdb")
deck_log = os.path.join(args.out, f"{args.top}_deck.log")
console_log = os.path.join(args.out, f"{args.top}_klayout.log")
for stale in (report, deck_log):
    if os.path.exists(stale):
        os.remove(stale)
options = {"input": os.path.abspath(args.gds), "report": os.path.abspath(report), "topcell": args.top,
           "log": os.path.abspath(deck_log), "threads": args.threads, "run_mode": "deep"}
run_deck(args.klayout, strict, options, console_log, args.timeout, fail, "antenna-strict")

# deck log: every rule ran, on a layout with gates
if not os.path.isfile(deck_log):
    fail(f"missing deck log: {deck_log}")
log_text = open(deck_log, errors="replace").read()
executed = set(re.findall(r": Executing (?:rule )?(\S+)$", log_text, re.M))
for rule in RULES:
    if rule not in executed:
        fail(f"rule {rule} was not executed, see {deck_log}")
gates = require_shapes(log_text, "gatpoly_drw", deck_log, f"{args.top} of {args.gds}", fail)
require_shapes(log_text, "activ_drw", deck_log, f"{args.top} of {args.gds}", fail)

# report
root = read_report(report, args.top, fail)
categories = [(c.findtext("name") or "").strip().replace("'", "") for c in root.findall("./categories/category")]
items = report_items(root, categories, RULES, report, fail)

failed = []
accepted = []
for item in items:
    category = (item.findtext("category") or "").strip().replace("'", "")
    cell = (item.findtext("cell") or "").strip()
    values = [(value.text or "").strip() for value in item.findall("./values/value")]
    polygon = next((v for v in values if v.startswith("polygon: ")), None)
    where = "?"
    if polygon:
        points = [tuple(map(float, p.split(","))) for p in re.findall(r"-?[\d.]+,-?[\d.]+", polygon)]
        if points:
            where = "({:.2f}, {:.2f})".format(sum(p[0] for p in points) / len(points),
                                              sum(p[1] for p in points) / len(points))
    ratio = None
    key = RATIO_KEYS.get(category)
    if key:
        for value in values:
            found = re.fullmatch(rf"\[#{re.escape(key)}\] float: (\S+)", value)
            if found:
                ratio = float(found.group(1))
        if ratio is None:
            fail(f"an item of {category} at {where} has no value {key}")
    # the gate's place in the coordinates of the cell that holds it
    where = f"{where} in {cell}"
    entry = (category, ratio, where)
    if category.startswith("Ant.b_") and ratio <= args.accept:
        accepted.append(entry)
    else:
        failed.append(entry)


def listing(entries, verdict):
    by_rule = collections.defaultdict(list)
    for entry in entries:
        by_rule[entry[0]].append(entry)
    # the deck's rules in order, then any category that they do not name
    for rule in RULES + sorted(set(by_rule) - set(RULES)):
        if rule not in by_rule:
            continue
        group = sorted(by_rule[rule], key=lambda e: -(e[1] or 0))
        worst = group[0][1]
        print(f"antenna-strict: {verdict} {rule} {len(group)}" + ("" if worst is None else f", worst ratio {worst:.1f}"))
        for _, ratio, where in group[:args.list]:
            print(f"antenna-strict:   {rule} " + ("" if ratio is None else f"ratio {ratio:.1f} ") + f"at gate {where}")


listing(accepted, "accepted")
listing(failed, "FAIL")
summary = f"{len(failed)} failing, {len(accepted)} accepted up to {args.accept:g}, on {args.top} ({gates} poly shapes)"
if failed:
    print(f"antenna-strict: FAIL, {summary}")
    sys.exit(1)
print(f"antenna-strict: PASS, {summary}")
