#!/usr/bin/env python3
"""Scan chain lengths of a structural netlist, traced from scan_out back to scan_in.

A gate with several inputs is passed only towards a partition's scan_out pin,
which is the clamp in front of the partition's chains. A chain that starts
anywhere but its own scan_in is reported and keeps the length found, so that
the shift simulation shows the fault.
"""

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
SCAN_FLOP = re.compile(r"^sg13g2_sdfrbp(q)?_\d+$")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate\w*|dlyb)_?\d*$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return TOKEN.findall(text)


def name(token):
    return token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, module_name):
        self.name = module_name
        self.inputs = set()
        self.outputs = set()
        self.widths = {}
        self.instances = []


def parse_modules(path, modules, keep_instances):
    with open(path, errors="replace") as handle:
        words = tokens(handle.read())
    position = 0
    module = None
    while position < len(words):
        word = words[position]
        if word in ("module", "primitive") and module is None:
            module = Module(name(words[position + 1]))
            modules[module.name] = module
            while words[position] != ";":
                position += 1
        elif word in ("endmodule", "endprimitive"):
            module = None
        elif module is not None and word in ("input", "output", "inout", "wire"):
            statement = []
            position += 1
            while words[position] != ";":
                statement.append(words[position])
                position += 1
            bits = None
            if "[" in statement:
                start = statement.index("[")
                high, low = int(statement[start + 1]), int(statement[start + 3])
                bits = range(min(high, low), max(high, low) + 1)
                statement = statement[:start] + statement[start + 5:]
            for item in statement:
                if item in (",", "logic", "reg", "wire", "signed") or not re.match(r"[\\A-Za-z_]", item):
                    continue
                signal = name(item)
                if bits is not None:
                    module.widths[signal] = bits
                members = [f"{signal}[{bit}]" for bit in bits] if bits is not None else [signal]
                if word == "input":
                    module.inputs.update(members)
                elif word == "output":
                    module.outputs.update(members)
        elif module is not None and keep_instances and re.match(r"[\\A-Za-z_]", word) \
                and position + 2 < len(words) and words[position + 2] == "(" \
                and re.match(r"[\\A-Za-z_]", words[position + 1]) and word not in ("assign", "specify", "table"):
            cell = word
            instance_name = name(words[position + 1])
            position += 3
            pins = {}
            depth = 1
            while depth:
                if words[position] == "." and depth == 1:
                    pin = words[position + 1]
                    position += 3
                    expression = []
                    level = 1
                    while True:
                        if words[position] == "(":
                            level += 1
                        elif words[position] == ")":
                            level -= 1
                            if level == 0:
                                break
                        expression.append(words[position])
                        position += 1
                    pins[pin] = expression
                elif words[position] == "(":
                    depth += 1
                elif words[position] == ")":
                    depth -= 1
                position += 1
            module.instances.append((cell, instance_name, pins))
            continue
        elif module is not None and keep_instances and word == "assign":
            statement = []
            position += 1
            while words[position] != ";":
                statement.append(words[position])
                position += 1
            equals = statement.index("=")
            module.instances.append(("assign", f"assign {' '.join(statement)}",
                                     {"A": statement[equals + 1:], "X": statement[:equals]}))
        position += 1


def expression_bits(module, expression):
    """the nets of a connection, most significant first"""
    if not expression:
        return []
    if expression[0] == "{":
        parts = []
        current = []
        for item in expression[1:-1]:
            if item == ",":
                parts.append(current)
                current = []
            else:
                current.append(item)
        parts.append(current)
        bits = []
        for part in parts:
            bits.extend(expression_bits(module, part))
        return bits
    if len(expression) == 4 and expression[1] == "[":
        return [f"{name(expression[0])}[{expression[2]}]"]
    if len(expression) == 1:
        signal = name(expression[0])
        if "'" in signal:
            return [None]
        if signal in module.widths:
            return [f"{signal}[{bit}]" for bit in reversed(module.widths[signal])]
        return [signal]
    sys.exit(f"scan_chains: {module.name}: connection {' '.join(expression)} not understood")


class Design:
    def __init__(self, libraries, netlists):
        self.cells = {}
        for path in libraries:
            parse_modules(path, self.cells, False)
        self.modules = {}
        for path in netlists:
            parse_modules(path, self.modules, True)
        self.drivers = {}
        self.connections = {}
        for module in self.modules.values():
            drivers = {}
            connections = {}
            for cell, instance_name, pins in module.instances:
                if cell == "assign":
                    targets = expression_bits(module, pins["X"])
                    values = expression_bits(module, pins["A"])
                    if len(targets) != len(values):
                        sys.exit(f"scan_chains: {module.name}: widths differ in {instance_name}")
                    for index, (target, value) in enumerate(zip(targets, values)):
                        connections[f"{instance_name} {index}"] = {"A": value, "X": target}
                        drivers[target] = (cell, f"{instance_name} {index}", "X")
                    continue
                definition = self.modules.get(cell) or self.cells.get(cell)
                if definition is None:
                    sys.exit(f"scan_chains: {module.name}/{instance_name}: no model of {cell}")
                bit_pins = {}
                for pin, expression in pins.items():
                    nets = expression_bits(module, expression)
                    if pin in definition.widths:
                        pin_bits = [f"{pin}[{bit}]" for bit in reversed(definition.widths[pin])]
                        if len(pin_bits) != len(nets):
                            sys.exit(f"scan_chains: {module.name}/{instance_name}: width of {pin} differs")
                    else:
                        pin_bits = [pin]
                    for pin_bit, net in zip(pin_bits, nets):
                        bit_pins[pin_bit] = net
                        if net is not None and pin_bit in definition.outputs:
                            drivers[net] = (cell, instance_name, pin_bit)
                connections[instance_name] = bit_pins
            self.drivers[module.name] = drivers
            self.connections[module.name] = connections

    def source(self, module_name, net, toward_scan_out=False):
        """the driver of a net, through buffers and inverters if asked"""
        while True:
            driver = self.drivers[module_name].get(net)
            if driver is None:
                return None
            cell, instance_name, pin = driver
            if toward_scan_out and (BUFFER.match(cell) or INVERTER.match(cell) or cell == "assign"):
                net = self.connections[module_name][instance_name].get("A")
                continue
            return driver

    def trace(self, module_name, port):
        """scan flops from an output port bit back to where the chain starts"""
        module = self.modules[module_name]
        net = port
        length = 0
        inverted = False
        seen = set()
        while True:
            if net is None:
                return length, inverted, "an open or tied pin"
            if net in seen:
                return length, inverted, f"a loop through {net}"
            seen.add(net)
            if net in module.inputs:
                return length, inverted, net
            driver = self.drivers[module_name].get(net)
            if driver is None:
                return length, inverted, f"undriven net {net}"
            cell, instance_name, pin = driver
            pins = self.connections[module_name][instance_name]
            if SCAN_FLOP.match(cell) and pin == "Q":
                length += 1
                net = pins.get("SCD")
            elif BUFFER.match(cell) or cell == "assign":
                net = pins.get("A")
            elif INVERTER.match(cell):
                inverted = not inverted
                net = pins.get("A")
            elif cell in self.modules:
                inner_length, inner_inverted, start = self.trace(cell, pin)
                length += inner_length
                inverted ^= inner_inverted
                if start not in self.modules[cell].inputs:
                    return length, inverted, f"{instance_name}: {start}"
                net = pins.get(start)
            else:
                inputs = [pin_name for pin_name in pins if pin_name not in self.cells[cell].outputs]
                onward = []
                for candidate in inputs:
                    found = self.source(module_name, pins[candidate], True)
                    if found and found[0] in self.modules and found[2].startswith("scan_out["):
                        onward.append(candidate)
                if len(onward) != 1:
                    return length, inverted, f"{pin} of {cell} {instance_name}"
                net = pins[onward[0]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--library", action="append", default=[], help="cell or memory models")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--plusargs", required=True, help="file of +chain_length_N=L lines")
    arguments = parser.parse_args()

    design = Design(arguments.library, arguments.netlist)
    if arguments.top not in design.modules:
        sys.exit(f"scan_chains: no module {arguments.top}")
    top = design.modules[arguments.top]
    outputs = sorted((int(re.search(r"\[(\d+)\]", port).group(1)) for port in top.outputs
                      if port.startswith("scan_out[")))
    if not outputs:
        sys.exit(f"scan_chains: {arguments.top} has no scan_out port")

    lines = []
    for chain in outputs:
        length, inverted, start = design.trace(arguments.top, f"scan_out[{chain}]")
        note = ""
        if start != f"scan_in[{chain}]":
            note = f", ends at {start}"
        if inverted:
            note += ", inverted"
        print(f"chain {chain}: {length} flops{note}")
        lines.append(f"+chain_length_{chain}={length}")
        lines.append(f"+chain_inverted_{chain}={int(inverted)}")
    lines.append(f"+chains={len(outputs)}")
    with open(arguments.plusargs, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
