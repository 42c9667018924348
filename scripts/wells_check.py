#!/usr/bin/env python3
"""The wells rules of IHP's KLayout deck (tables nwell and nbulay) on a full layout, SRAM contents included."""
import argparse
import collections
import os
import re
import shutil
import sys

from klayout_deck import read_report, report_items, require_shapes, run_deck

RULES = ["NW.b", "NW.b1", "NW.f1", "NW.f1.digibnd", "NBL.b", "NBL.c", "NBL.d", "NBL.e", "NBL.f"]

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--deck", required=True, help="ihp-sg13g2.drc of the kit")
parser.add_argument("--out", required=True)
parser.add_argument("--threads", type=int, default=2)
parser.add_argument("--timeout", type=int, default=3600)
parser.add_argument("--klayout", default="klayout")
args = parser.parse_args()


def fail(message, code=2):
    print(f"wells-check: {message}")
    print("wells-check: FAIL, the wells rules did not run to the end")
    sys.exit(code)


for what, path in (("layout", args.gds), ("deck", args.deck)):
    if not os.path.isfile(path):
        fail(f"missing {what}: {path}")
if not shutil.which(args.klayout):
    fail(f"missing tool: {args.klayout}")

# run
os.makedirs(args.out, exist_ok=True)
report = os.path.join(args.out, f"{args.top}.lyrdb")
deck_log = os.path.join(args.out, f"{args.top}_deck.log")
console_log = os.path.join(args.out, f"{args.top}_klayout.log")
for stale in (report, deck_log):
    if os.path.exists(stale):
        os.remove(stale)

options = {
    "input": os.path.abspath(args.gds), "report": os.path.abspath(report), "topcell": args.top,
    "log": os.path.abspath(deck_log), "threads": args.threads, "run_mode": "deep", "tables": "nwell nbulay",
    "no_recommended": "false", "no_feol": "true", "no_beol": "true", "no_offgrid": "true",
    "no_angle": "true", "no_pin": "true", "no_forbidden": "true",
}
run_deck(args.klayout, args.deck, options, console_log, args.timeout, fail, "wells-check")

# deck log
if not os.path.isfile(deck_log):
    fail(f"missing deck log: {deck_log}")
log_text = open(deck_log, errors="replace").read()
executed = re.findall(r": Executing rule (\S+)$", log_text, re.M)
for rule in RULES:
    if rule not in executed:
        fail(f"rule {rule} was not executed, see {deck_log}")
if not re.search(r": KLayout DRC run for tables 'nwell nbulay' completed in ", log_text):
    fail(f"no completion line in {deck_log}")

# a layout without NWell passes every rule, so it is rejected as the wrong input
require_shapes(log_text, "nwell_drw", deck_log, f"{args.top} of {args.gds}", fail)

# report
root = read_report(report, args.top, fail)


def category_names(element, prefix=""):
    names = []
    for category in element.findall("./categories/category"):
        name = prefix + (category.findtext("name") or "").strip()
        names += [name] + category_names(category, name + ".")
    return names


categories = category_names(root)
items = report_items(root, categories, RULES, report, fail)
markers = collections.Counter()
for item in items:
    name = (item.findtext("category") or "").strip().replace("'", "")
    if not name:
        fail(f"item without category in {report}")
    markers[name] += 1

# summary
for name in categories + sorted(set(markers) - set(categories)):
    print(f"wells-check: {name} {markers[name]}")
if markers:
    named = ", ".join(f"{name} {count}" for name, count in markers.most_common())
    print(f"wells-check: FAIL {named} on {args.top}, see {report}")
    sys.exit(1)
print(f"wells-check: PASS, {len(categories)} rules and no marker on {args.top}")
