#!/usr/bin/env python3
"""Own check of the hand-off views of vdec."""

import argparse
import re
import sys
import tomllib
from pathlib import Path

DESIGN = "vdec"
CORNERS = ("slow", "typ", "fast")
SUPPLIES = {"VDD": "POWER", "VDD_DEC": "POWER", "VSS": "GROUND"}
PG_TYPES = {"VDD": "primary_power", "VDD_DEC": "primary_power", "VSS": "primary_ground"}
TAP_TOLERANCE = 0.005


class ViewError(Exception):
    pass


def bit_name(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


# lef

def read_lef(path):
    pins = {}
    size = None
    pin = None
    in_macro = False
    layer = None
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.replace(";", " ; ").split()
        keyword = words[0]
        if keyword == "MACRO":
            if words[1] != DESIGN:
                raise ViewError(f"{path.name}:{number}: macro {words[1]}, not {DESIGN}")
            in_macro = True
        elif not in_macro:
            if keyword not in {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "END"}:
                raise ViewError(f"{path.name}:{number}: unparsed line: {raw.strip()}")
        elif pin is None:
            if keyword == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "ports": []}
            elif keyword == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif keyword == "END" and len(words) > 1 and words[1] == DESIGN:
                in_macro = False
            elif keyword not in {"FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE", "OBS", "LAYER", "RECT", "END"}:
                raise ViewError(f"{path.name}:{number}: unparsed line: {raw.strip()}")
        else:
            if keyword == "DIRECTION":
                pin["direction"] = words[1].lower()
            elif keyword == "USE":
                pin["use"] = words[1]
            elif keyword == "PORT":
                layer = None
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                if layer is None:
                    raise ViewError(f"{path.name}:{number}: RECT before LAYER in pin {pin['name']}")
                pin["ports"].append((layer, *map(float, words[1:5])))
            elif keyword == "END" and len(words) > 1 and words[1] == pin["name"]:
                if pin["name"] in pins:
                    raise ViewError(f"{path.name}:{number}: pin {pin['name']} twice")
                pins[pin["name"]] = pin
                pin = None
            elif keyword not in {"END", "SHAPE"}:
                raise ViewError(f"{path.name}:{number}: unparsed line: {raw.strip()}")
    if size is None or not pins:
        raise ViewError(f"{path.name}: no macro {DESIGN} with a size and pins")
    return size, pins


# liberty

def liberty_tokens(text, name):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = text.replace("\\\n", " ")
    pattern = re.compile(r'\s+|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')
    line = 1
    position = 0
    while position < len(text):
        match = pattern.match(text, position)
        if not match:
            raise ViewError(f"{name}:{line}: unreadable text")
        token = match.group(0)
        if not token.isspace():
            yield token, line
        line += token.count("\n")
        position = match.end()


def read_liberty(path):
    """The library group, each group a dict of its kind, arguments, attributes, complex attributes and children."""
    tokens = list(liberty_tokens(path.read_text(), path.name))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise ViewError(f"{path.name}: ends inside a group")
        token, line = tokens[position]
        if expected is not None and token != expected:
            raise ViewError(f"{path.name}:{line}: '{expected}' expected, '{token}' found")
        position += 1
        return token

    def statement():
        name = take()
        token, line = tokens[position] if position < len(tokens) else (None, None)
        if token == ":":
            take()
            value = take()
            take(";")
            return ("attribute", name, value.strip('"'))
        if token == "(":
            take()
            arguments = []
            while tokens[position][0] != ")":
                argument = take()
                if argument != ",":
                    arguments.append(argument.strip('"'))
            take(")")
            if position < len(tokens) and tokens[position][0] == "{":
                take()
                group = {"kind": name, "arguments": arguments, "attributes": {}, "complex": [], "children": []}
                while tokens[position][0] != "}":
                    item = statement()
                    if item[0] == "attribute":
                        group["attributes"][item[1]] = item[2]
                    elif item[0] == "complex":
                        group["complex"].append(item[1:])
                    else:
                        group["children"].append(item[1])
                take("}")
                return ("group", group)
            take(";")
            return ("complex", name, arguments)
        raise ViewError(f"{path.name}:{line}: unparsed statement after '{name}'")

    item = statement()
    if item[0] != "group" or item[1]["kind"] != "library" or position != len(tokens):
        raise ViewError(f"{path.name}: not one library group")
    return item[1]


def liberty_view(path):
    library = read_liberty(path)
    failures = []
    voltages = {arguments[0] for name, arguments in library["complex"] if name == "voltage_map" and arguments}
    types = {group["arguments"][0]: group["attributes"] for group in library["children"] if group["kind"] == "type"}
    cells = [group for group in library["children"] if group["kind"] == "cell" and group["arguments"] == [DESIGN]]
    if len(cells) != 1:
        raise ViewError(f"{path.name}: {len(cells)} cells {DESIGN}")
    cell = cells[0]

    pg_pins = {group["arguments"][0]: group["attributes"] for group in cell["children"] if group["kind"] == "pg_pin"}
    for supply, pg_type in PG_TYPES.items():
        if supply not in pg_pins:
            failures.append(f"{path.name}: no pg_pin {supply}")
            continue
        if pg_pins[supply].get("pg_type") != pg_type:
            failures.append(f"{path.name}: pg_pin {supply} is {pg_pins[supply].get('pg_type')}, not {pg_type}")
        if pg_pins[supply].get("voltage_name") not in voltages:
            failures.append(f"{path.name}: pg_pin {supply} has no voltage_map")

    pins = {}
    related = {}

    def signal_pin(group, direction=None):
        name = group["arguments"][0]
        attributes = group["attributes"]
        if name in SUPPLIES:
            failures.append(f"{path.name}: supply {name} is a signal pin")
        pins[name] = attributes.get("direction", direction)
        related[name] = (attributes.get("related_power_pin"), attributes.get("related_ground_pin"))
        for key, value in zip(("related_power_pin", "related_ground_pin"), related[name]):
            if value is None:
                failures.append(f"{path.name}: pin {name} has no {key}")
            elif value not in pg_pins:
                failures.append(f"{path.name}: pin {name} has {key} {value}, which is no pg_pin")

    buses = {}
    for group in cell["children"]:
        if group["kind"] == "pin":
            signal_pin(group)
        elif group["kind"] == "bus":
            name = group["arguments"][0]
            bus_type = types.get(group["attributes"].get("bus_type"))
            if bus_type is None:
                failures.append(f"{path.name}: bus {name} has no type")
                continue
            first, last = int(bus_type["bit_from"]), int(bus_type["bit_to"])
            if int(bus_type["bit_width"]) != abs(first - last) + 1:
                failures.append(f"{path.name}: bus {name} type width {bus_type['bit_width']} against {first}:{last}")
            buses[name] = (max(first, last), min(first, last))
            for member in group["children"]:
                if member["kind"] == "pin":
                    signal_pin(member, group["attributes"].get("direction"))
    return pins, buses, related, failures


# verilog

def verilog_module(path, module=DESIGN):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
    match = re.search(rf"\bmodule\s+{module}\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise ViewError(f"{path.name}: no module {module}")
    return [name.strip() for name in match.group(1).split(",")], match.group(2)


def verilog_ports(path):
    ports, body = verilog_module(path)
    declared = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", body, re.M):
        direction, first, last, name = match.groups()
        declared[name] = (direction, (int(first), int(last)) if first is not None else None)
    missing = [name for name in ports if name not in declared]
    if missing:
        raise ViewError(f"{path.name}: ports without declaration: {' '.join(missing)}")
    return {name: declared[name] for name in ports}


def verilog_instances(path, module=DESIGN):
    """Each instance's cell and connections, with escaped names as written."""
    _, body = verilog_module(path, module)
    instances = {}
    statement = re.compile(r"(\S+)\s+(\\\S+\s|\w+)\s*\((.*?)\)\s*;", re.S)
    connection = re.compile(r"\.(\\\S+\s|\w+)\s*\(\s*([^()]*?)\s*\)")
    for match in statement.finditer(body):
        cell, name, pins = match.groups()
        if cell in {"input", "output", "inout", "wire", "assign"}:
            continue
        instances[name.strip()] = (cell, {pin.strip(): net.strip() for pin, net in connection.findall(pins)})
    if re.search(r"^\s*assign\b", body, re.M):
        raise ViewError(f"{path.name}: assign statements, whose ports the supply check can't follow")
    return instances


# layout

def check_layout(path, core_gds, allow_empty):
    try:
        import klayout.db as kdb
    except ImportError as error:
        raise ViewError(f"no klayout module for {path.name}: {error}")
    failures = []
    layout = kdb.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [DESIGN]:
        failures.append(f"{path.name}: top cells {tops}, not {DESIGN}")
    placeholders = []
    for cell in layout.each_cell():
        if cell.is_ghost_cell():
            failures.append(f"{path.name}: cell {cell.name} is referenced but undefined")
        elif cell.is_empty():
            if allow_empty and re.fullmatch(allow_empty, cell.name):
                placeholders.append(cell.name)
            else:
                failures.append(f"{path.name}: cell {cell.name} is empty")
    core = layout.cell("vdec_core")
    if core is None:
        return failures + [f"{path.name}: no cell vdec_core"], placeholders, 0

    reference = kdb.Layout()
    reference.read(str(core_gds))
    original = reference.top_cells()
    if len(original) != 1 or original[0].name != "vdec_core":
        return failures + [f"{core_gds.name}: top cells {[cell.name for cell in original]}"], placeholders, 0
    original = original[0]

    def contents(cell, owner):
        children = {}
        for instance in cell.each_inst():
            key = owner.cell(instance.cell_index).name
            children[key] = children.get(key, 0) + instance.size()
        shapes = {}
        for index in owner.layer_indexes():
            count = cell.shapes(index).size()
            if count:
                info = owner.get_info(index)
                shapes[(info.layer, info.datatype)] = count
        return children, shapes

    merged_children, merged_shapes = contents(core, layout)
    original_children, original_shapes = contents(original, reference)
    if merged_children != original_children or merged_shapes != original_shapes:
        failures.append(f"{path.name}: vdec_core differs from the partition's layout {core_gds}")
    srams = sum(count for name, count in merged_children.items() if name.startswith("RM_IHPSG13_"))
    return failures, placeholders, srams


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, type=Path)
    parser.add_argument("--taps", required=True, type=Path)
    parser.add_argument("--core-gds", required=True, type=Path)
    parser.add_argument("--allow-empty", default="")
    arguments = parser.parse_args()

    views = {
        "lef": arguments.dir / f"{DESIGN}.lef",
        "netlist": arguments.dir / f"{DESIGN}.v",
        "supplies": arguments.dir / f"{DESIGN}_pwr.v",
        "gds": arguments.dir / f"{DESIGN}.gds",
        "core netlist": arguments.dir / "vdec_core.v",
        **{corner: arguments.dir / f"{DESIGN}_{corner}.lib" for corner in CORNERS},
    }
    missing = [str(path) for path in list(views.values()) + [arguments.taps, arguments.core_gds] if not path.is_file()]
    if missing:
        for path in missing:
            print(f"handoff-check: FAIL missing view: {path}")
        return 1

    failures = []
    try:
        # lef and the chip's taps
        size, lef_pins = read_lef(views["lef"])
        taps = tomllib.loads(arguments.taps.read_text())["power"]["sources"]
        for supply, use in SUPPLIES.items():
            pin = lef_pins.get(supply)
            if pin is None:
                failures.append(f"vdec.lef: no supply pin {supply}")
                continue
            if pin["use"] != use:
                failures.append(f"vdec.lef: {supply} has USE {pin['use']}, not {use}")
            centres = sorted((layer, round((x1 + x2) / 2, 3), round((y1 + y2) / 2, 3)) for layer, x1, y1, x2, y2 in pin["ports"])
            expected = sorted((layer, x, y) for layer, x, y in taps.get(supply, []))
            if len(centres) != len(expected) or any(
                    a[0] != b[0] or abs(a[1] - b[1]) > TAP_TOLERANCE or abs(a[2] - b[2]) > TAP_TOLERANCE
                    for a, b in zip(centres, expected)):
                failures.append(f"vdec.lef: {supply} ports {centres} are not the taps {expected} of {arguments.taps.name}")
        edges = {}
        for name, pin in lef_pins.items():
            if name in SUPPLIES:
                continue
            if pin["use"] != "SIGNAL" or not pin["ports"]:
                failures.append(f"vdec.lef: pin {name} is {pin['use']} with {len(pin['ports'])} shapes")
                continue
            for layer, x1, y1, x2, y2 in pin["ports"]:
                edge = ("west" if x1 <= 0 else "east" if x2 >= size[0] else "south" if y1 <= 0 else "north" if y2 >= size[1] else None)
                if edge is None:
                    failures.append(f"vdec.lef: pin {name} lies off the edges")
                edges[(edge, layer)] = edges.get((edge, layer), 0) + 1

        # pins of every view, each bit with its direction
        views_bits = {"vdec.lef": {name: pin["direction"] for name, pin in lef_pins.items() if name not in SUPPLIES}}
        views_buses = {}
        related = {}
        for corner in CORNERS:
            name = views[corner].name
            pins, buses, related[corner], liberty_failures = liberty_view(views[corner])
            failures.extend(liberty_failures)
            views_bits[name] = pins
            views_buses[name] = buses
        netlist_bits = {}
        netlist_buses = {}
        for name, (direction, span) in verilog_ports(views["netlist"]).items():
            if name in SUPPLIES:
                failures.append(f"vdec.v: supply {name} is a port of the plain netlist")
                continue
            if span is None:
                netlist_bits[name] = direction
            else:
                netlist_buses[name] = (max(span), min(span))
                for index in range(min(span), max(span) + 1):
                    netlist_bits[f"{name}[{index}]"] = direction
        views_bits["vdec.v"] = netlist_bits

        # bus widths and ranges, then every bit's direction
        def spans(bits):
            found = {}
            for name in bits:
                base, index = bit_name(name)
                if index is not None:
                    found.setdefault(base, []).append(index)
            return {base: (max(indexes), min(indexes), len(indexes)) for base, indexes in found.items()}

        reference = {base: (high, low, high - low + 1) for base, (high, low) in netlist_buses.items()}
        for view, bits in views_bits.items():
            found = spans(bits)
            for base, (high, low) in views_buses.get(view, {}).items():
                if found.get(base) != (high, low, high - low + 1):
                    failures.append(f"pins: bus {base} of {view} declares [{high}:{low}] but holds {found.get(base)}")
            for base in sorted(set(found) | set(reference)):
                have, want = found.get(base), reference.get(base)
                if have == want:
                    continue
                if have is None or want is None or have[2] != want[2]:
                    failures.append(f"pins: {base} width {have[2] if have else 0} in {view}, {want[2] if want else 0} in vdec.v")
                else:
                    failures.append(f"pins: {base} is [{have[0]}:{have[1]}] in {view}, [{want[0]}:{want[1]}] in vdec.v")
            for name in sorted(set(bits) - set(netlist_bits)):
                failures.append(f"pins: {name} in {view}, not in vdec.v")
            for name in sorted(set(netlist_bits) - set(bits)):
                if bit_name(name)[0] not in found:
                    failures.append(f"pins: {name} in vdec.v, not in {view}")
            for name in sorted(set(bits) & set(netlist_bits)):
                if bits[name] != netlist_bits[name]:
                    failures.append(f"pins: {name} is {bits[name]} in {view}, {netlist_bits[name]} in vdec.v")

        # supply of each port from the netlist with supplies
        instances = verilog_instances(views["supplies"])
        on_port = {name: [] for name in netlist_bits}
        for instance, (_, connections) in instances.items():
            for pin, net in connections.items():
                if net in on_port:
                    on_port[net].append(instance)
        floating = []
        for name, loads in sorted(on_port.items()):
            powers = set()
            grounds = set()
            for instance in loads:
                supplies = [net for net in instances[instance][1].values() if net in SUPPLIES]
                if not supplies:
                    failures.append(f"vdec_pwr.v: {instance} on port {name} has no supply connection")
                powers.update(net for net in supplies if SUPPLIES[net] == "POWER")
                grounds.update(net for net in supplies if SUPPLIES[net] == "GROUND")
            if not loads:
                floating.append(name)
                continue
            if len(powers) != 1 or len(grounds) != 1:
                failures.append(f"vdec_pwr.v: port {name} reaches cells on {sorted(powers | grounds)}")
                continue
            supply = (powers.pop(), grounds.pop())
            for corner in CORNERS:
                if related[corner].get(name) != supply:
                    failures.append(f"{views[corner].name}: pin {name} related to {related[corner].get(name)}, "
                                    f"the netlist gives {supply}")

        # layout
        layout_failures, placeholders, srams = check_layout(views["gds"], arguments.core_gds, arguments.allow_empty)
        failures.extend(layout_failures)
        netlist_srams = sum(1 for cell, _ in verilog_instances(views["core netlist"], "vdec_core").values()
                            if cell.startswith("RM_IHPSG13_"))
        if srams != netlist_srams:
            failures.append(f"vdec.gds: {srams} SRAMs in vdec_core, {netlist_srams} in vdec_core.v")
    except ViewError as error:
        failures.append(str(error))
    except (OSError, KeyError, ValueError, IndexError, tomllib.TOMLDecodeError) as error:
        failures.append(f"unreadable view: {type(error).__name__}: {error}")

    if failures:
        for failure in failures:
            print(f"handoff-check: FAIL {failure}")
        return 1

    buses = len(netlist_buses)
    print(f"handoff-check: vdec.lef: VDD {len(lef_pins['VDD']['ports'])}, VDD_DEC {len(lef_pins['VDD_DEC']['ports'])}, "
          f"VSS {len(lef_pins['VSS']['ports'])} ports at the taps of {arguments.taps.name}")
    print("handoff-check: signal pins by edge and layer: "
          + ", ".join(f"{edge} {layer} {count}" for (edge, layer), count in sorted(edges.items())))
    print(f"handoff-check: {len(netlist_bits)} signal bits in {buses} buses and {len(netlist_bits) - sum(r[2] for r in reference.values())} "
          f"single pins agree in vdec.lef, {', '.join(views[corner].name for corner in CORNERS)} and vdec.v")
    print("handoff-check: each Liberty file has pg_pin VDD, VDD_DEC and VSS, and every signal pin is related to the supply of its cells in vdec_pwr.v")
    if floating:
        print(f"handoff-check: {len(floating)} ports reach no cell in vdec_pwr.v: {' '.join(floating)}")
    print(f"handoff-check: vdec.gds: no undefined cell, vdec_core as in {arguments.core_gds.name} with {srams} SRAMs, "
          f"the kit's empty placeholders {' '.join(sorted(placeholders))}")
    print("handoff-check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
