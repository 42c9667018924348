#!/usr/bin/env python3
"""Bad copies of the hand-off views, one fault in each case folder."""

import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--views", required=True, type=Path)
parser.add_argument("--out", required=True, type=Path)
arguments = parser.parse_args()


def case(name, changed):
    folder = arguments.out / name
    folder.mkdir(parents=True)
    for view in sorted(arguments.views.iterdir()):
        if view.name in changed:
            if changed[view.name] is not None:
                (folder / view.name).write_text(changed[view.name])
        else:
            (folder / view.name).symlink_to(view.resolve())


# the slow Liberty without VDD_DEC
liberty = (arguments.views / "vdec_slow.lib").read_text()
without, count = re.subn(r"\n\s*pg_pin \(VDD_DEC\) \{[^}]*\}", "", liberty)
without, maps = re.subn(r"\n\s*voltage_map \(VDD_DEC, [0-9.]+\);", "", without)
assert count == 1 and maps == 1, "no single VDD_DEC pg_pin and voltage_map in vdec_slow.lib"
case("no_vdd_dec", {"vdec_slow.lib": without})

# the LEF with hdr_data one bit narrower
lef = (arguments.views / "vdec.lef").read_text()
narrow, count = re.subn(r"\n  PIN hdr_data\[63\]\n.*?\n  END hdr_data\[63\]", "", lef, flags=re.S)
assert count == 1, "no pin hdr_data[63] in vdec.lef"
case("narrow_bus", {"vdec.lef": narrow})

# no fast Liberty
case("missing_view", {"vdec_fast.lib": None})
