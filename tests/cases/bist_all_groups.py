#!/usr/bin/env python3
# the group register of vdec_mbist loaded like bist_hold, so that all three groups are selected
# for the whole run and every memory of vdec_core runs March C- at once
import argparse
import re
import sys

FLOP = re.compile(r"^\s*sg13g2_\w*dfr\w*\s+(\\u_mbist/(bist_group\[\d\]|bist_hold)\S*)\s*\((.*?)\);", re.M | re.S)
DATA = re.compile(r"\.D\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def fail(message):
    print(f"bist_all_groups: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist of vdec_core")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    flops = {match.group(2): match for match in FLOP.finditer(text)}
    groups = sorted(name for name in flops if name.startswith("bist_group"))
    if "bist_hold" not in flops or len(groups) != 3:
        fail(f"found {' '.join(sorted(flops)) or 'nothing'}, expected bist_hold and three bist_group flops")
    hold = DATA.search(flops["bist_hold"].group(3))
    if not hold:
        fail("bist_hold has no D pin")

    # from the end, so that the earlier offsets stay valid
    for name in sorted(groups, key=lambda name: flops[name].start(), reverse=True):
        match = flops[name]
        body = DATA.sub(lambda _: f".D({hold.group(1).strip()} )", match.group(3), count=1)
        text = text[:match.start(3)] + body + text[match.end(3):]
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"bist_all_groups: {' '.join(groups)} loaded from {hold.group(1).strip()}, the D of bist_hold")


if __name__ == "__main__":
    main()
