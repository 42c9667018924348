#!/usr/bin/env python3
# the clamp gate of one signal of u_core (an output port or a net into the strip's registers)
# replaced by a buffer from the pin of u_core, so that the signal follows the partition while it is off
import argparse
import re
import sys

STATEMENT = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
OUTPUTS = ("X", "Y", "Q")


def fail(message):
    print(f"clamp_bypass: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist of vdec")
    parser.add_argument("--net", required=True, help="clamped signal, for example pix_data[77]")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    cells = []
    driver = {}
    for match in STATEMENT.finditer(text):
        pins = {name: net.strip() for name, net in PIN.findall(match.group(3))}
        cells.append((match, pins))
        for name in OUTPUTS:
            if name in pins:
                driver[pins[name]] = len(cells) - 1

    core_net = "\\core_" + args.net if "[" in args.net else "core_" + args.net
    if not re.search(r"vdec_core\s+u_core\s*\([^;]*" + re.escape(core_net), text):
        fail(f"{core_net} does not reach u_core")

    # a port buffer if there is one, then the gate that drives it
    if args.net not in driver:
        fail(f"nothing drives {args.net}")
    gate = driver[args.net]
    if cells[gate][0].group(1).startswith("sg13g2_buf_") and cells[gate][1].get("A") in driver:
        gate = driver[cells[gate][1]["A"]]
    match, pins = cells[gate]
    if "u_clamp" not in match.group(2):
        fail(f"{args.net} is driven by {match.group(2)}, not by a clamp gate")
    inputs = [net for name, net in pins.items() if name not in OUTPUTS]
    near = set(inputs)
    for net in inputs:
        if net in driver:
            near.update(net for name, net in cells[driver[net]][1].items() if name not in OUTPUTS)
    if core_net not in near:
        fail(f"{match.group(2)} does not take {core_net}")

    output = next(pins[name] for name in OUTPUTS if name in pins)
    buffer = f" sg13g2_buf_1 {match.group(2)} (.A({core_net} ),\n    .X({output}));"
    with open(args.out, "w") as handle:
        handle.write(text[:match.start()] + "\n" + buffer + text[match.end():])
    print(f"clamp_bypass: {match.group(1)} {match.group(2)} on {args.net} replaced by a buffer from {core_net}")


if __name__ == "__main__":
    main()
