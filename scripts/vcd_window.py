#!/usr/bin/env python3
# A time window of a VCD as a VCD of its own that starts at 0 with every value as it was at the
# start of the window, because read_vcd averages the activity over the whole file. read_vcd
# annotates pins, not nets, so with --netlist every net of the flat partition is renamed to the
# output pin that drives it. With --census the states of every memory's access pins are counted
# at each rising edge of its clock pins, because the power analysis weighs the conditions of a
# memory access as if those pins were independent.
import argparse
import json
import re
import sys

UNITS = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3, "ms": 1e6, "s": 1e9}


def fail(message):
    print(f"vcd_window: {message}", file=sys.stderr)
    sys.exit(1)


STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)")
NET = re.compile(r"\\\S+|[^\s,{}]+")


def outputs(models):
    """Output pins of every cell in the simulation models."""
    pins = {}
    for path in models:
        for block in re.split(r"^\s*module\s+", open(path).read(), flags=re.M)[1:]:
            name = re.match(r"\w+", block).group(0)
            body = block.split("endmodule", 1)[0]
            names = []
            for declaration in re.findall(r"^\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^]]*\]\s*)?([^;]+);", body, re.M):
                names += [pin.strip() for pin in declaration.split(",")]
            pins[name] = set(names)
    return pins


ACCESS = {"A_CLK": ("A_MEN", "A_WEN", "A_REN"), "A_BIST_CLK": ("A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN")}


def drivers(netlist, models):
    """Driving pin of every net of the netlist, as instance/pin, and the nets of the memories' pins."""
    pins = outputs(models)
    text = open(netlist).read()
    driven = {}
    memories = {}
    for cell, instance, body in STATEMENT.findall(text):
        if cell in ("module", "input", "output", "wire"):
            continue
        if cell not in pins:
            fail(f"no model for the cell {cell} of {instance}")
        instance = instance.lstrip("\\")
        if cell.startswith("RM_IHPSG13_"):
            memories[instance] = (cell, {pin: net.strip().lstrip("\\") for pin, net in PIN.findall(body)})
        for pin, connection in PIN.findall(body):
            if pin not in pins[cell]:
                continue
            nets = NET.findall(connection)
            for index, net in enumerate(nets):
                if net.startswith(("1'b", "1'h")):
                    continue
                name = f"{pin}[{len(nets) - 1 - index}]" if connection.startswith("{") else pin
                driven[net.lstrip("\\")] = f"{instance}/{name}"
    if not driven:
        fail(f"no cell outputs found in {netlist}")
    return driven, memories


def change(line):
    """Identifier and value of a value-change line, or None."""
    if line[0] in "01xzXZ":
        return line[1:], line[0]
    if line[0] in "bBrR":
        value, _, code = line.partition(" ")
        return code, value
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--start", type=float, required=True, help="ns")
    parser.add_argument("--end", type=float, required=True, help="ns")
    parser.add_argument("--out", required=True)
    parser.add_argument("--netlist", help="flat netlist of the dumped scope")
    parser.add_argument("--models", action="append", default=[], help="verilog models of its cells")
    parser.add_argument("--census", help="JSON file of the memories' pin states at their clock edges")
    args = parser.parse_args()
    if args.census and not args.netlist:
        fail("--census needs --netlist")
    if args.end <= args.start:
        fail(f"empty window {args.start} to {args.end} ns")

    source = open(args.vcd)
    header = []
    for line in source:
        header.append(line)
        if line.startswith("$enddefinitions"):
            break
    else:
        fail(f"no end of definitions in {args.vcd}")
    text = "".join(header)
    scale = re.search(r"\$timescale\s+(\d+)\s*(\w+)\s+\$end", text)
    if not scale or scale.group(2) not in UNITS:
        fail(f"no timescale in {args.vcd}")
    step = int(scale.group(1)) * UNITS[scale.group(2)]
    codes = set(re.findall(r"\$var\s+\S+\s+\d+\s+(\S+)", text))
    start = round(args.start / step)
    end = round(args.end / step)

    renamed = 0
    watched = {}
    census = {}
    if args.netlist:
        driven, memories = drivers(args.netlist, args.models)
        names = {name.lstrip("\\"): code for code, name in
                 re.findall(r"^\$var\s+\S+\s+1\s+(\S+)\s+(\S+)\s+\$end", text, re.M)}
        for instance, (cell, nets) in memories.items():
            census[instance] = {"cell": cell}
            for clock, access in ACCESS.items():
                if any(pin not in nets or nets[pin] not in names for pin in (clock,) + access):
                    fail(f"the pins {clock} {' '.join(access)} of {instance} are not all in {args.vcd}")
                census[instance][clock] = {}
                watched.setdefault(names[nets[clock]], []).append(
                    (census[instance][clock], [names[nets[pin]] for pin in access]))
        if args.census and not census:
            fail(f"no memories in {args.netlist}")

        def rename(match):
            nonlocal renamed
            name = match.group(3).lstrip("\\")
            if match.group(2) != "1" or name not in driven:
                return match.group(0)
            renamed += 1
            return f"{match.group(1)}{driven[name]} $end"

        text = re.sub(r"^(\$var\s+\S+\s+(\d+)\s+\S+\s+)(\S+)\s+\$end", rename, text, flags=re.M)
        if renamed == 0:
            fail(f"no signal of {args.vcd} is a net of {args.netlist}")

    values = {}
    state = {}
    edges = 0
    out = open(args.out, "w")
    out.write(re.sub(r"\$date.*?\$end\s*", "", text, flags=re.S))
    now = 0
    opened = False
    last = start
    finished = False
    for line in source:
        line = line.strip()
        if not line or line.startswith("$"):
            continue
        if line[0] == "#":
            now = int(line[1:])
            if now > end:
                finished = True
                break
            if now > start and not opened:
                out.write("#0\n$dumpvars\n")
                out.writelines(f"{value}{code}\n" if len(value) == 1 else f"{value} {code}\n"
                               for code, value in values.items())
                out.write("$end\n")
                opened = True
            if opened:
                out.write(f"#{now - start}\n")
                last = now
            continue
        parsed = change(line)
        if not parsed:
            fail(f"unparsed line in {args.vcd}: {line[:60]}")
        if parsed[0] in watched and opened and parsed[1] == "1" and state.get(parsed[0]) == "0":
            for counts, access in watched[parsed[0]]:
                key = "".join(state.get(code, "x") for code in access)
                counts[key] = counts.get(key, 0) + 1
            edges += 1
        state[parsed[0]] = parsed[1]
        if opened:
            out.write(line + "\n")
        else:
            values[parsed[0]] = parsed[1]
    if not opened:
        fail(f"{args.vcd} ends at {now * step:.3f} ns, before the window at {args.start:.3f} ns")
    if not finished and now < end:
        fail(f"{args.vcd} ends at {now * step:.3f} ns, inside the window that ends at {args.end:.3f} ns")
    if last != end:
        out.write(f"#{end - start}\n")
    out.close()
    if args.census:
        with open(args.census, "w") as handle:
            json.dump({"window_ns": args.end - args.start, "memories": census}, handle, indent=1)
    missing = len(codes - set(values))
    print(f"vcd_window: {args.start:.3f} to {args.end:.3f} ns of {args.vcd}, {len(values)} signals known at the start, "
          f"{missing} without a value, {renamed} renamed to their driving pins")


if __name__ == "__main__":
    main()
