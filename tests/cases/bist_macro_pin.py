#!/usr/bin/env python3
# one BIST pin of one memory of vdec_core tied to a constant or moved to the net of another of its pins
import argparse
import re
import sys

MEMORY = re.compile(r"^\s*RM_IHPSG13_\w+\s+(\\\S+)\s*\((.*?)\);", re.M | re.S)


def fail(message):
    print(f"bist_macro_pin: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist of vdec_core")
    parser.add_argument("--macro", required=True, help="memory name of the specification, for example UR2")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--to", required=True, help="a constant such as 1'b0, or another pin of the memory")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    owner = f"/u_{args.macro.lower()}/"
    found = [match for match in MEMORY.finditer(text) if owner in match.group(1) + "/"]
    if len(found) != 1:
        fail(f"{len(found)} memories of {args.macro} in {args.netlist}")
    match = found[0]
    pins = dict(re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", match.group(2)))
    if args.pin not in pins:
        fail(f"{match.group(1)} has no single-bit pin {args.pin}")
    net = args.to if "'" in args.to else pins.get(args.to)
    if net is None:
        fail(f"{match.group(1)} has no single-bit pin {args.to}")

    body = re.sub(r"\." + args.pin + r"\(\s*(\\\S+\s|[^()\s]+)\s*\)", lambda _: f".{args.pin}({net.strip()} )",
                  match.group(2))
    with open(args.out, "w") as handle:
        handle.write(text[:match.start(2)] + body + text[match.end(2):])
    print(f"bist_macro_pin: {args.pin} of {match.group(1)} on {net.strip()} instead of {pins[args.pin].strip()}")


if __name__ == "__main__":
    main()
