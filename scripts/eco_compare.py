#!/usr/bin/env python3
"""Functional comparison of gate netlists, for ECOs of the partition.

Netlists are cut at registers, latches, clock gates, macros and input ports.
Random patterns seldom reach narrow conditions, such as a small difference
of two wide vectors, so an equality that is not structural rests on a proof
by Yosys's SAT solver, and a model that refutes one joins the patterns.
"""
import argparse
import collections
import copy
import hashlib
import json
import os
import random
import re
import subprocess
import sys

KIT = os.environ.get("PDK_ROOT", "/opt/pdk") + "/ihp-sg13g2/libs.ref"
STDCELL_LIB = KIT + "/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIBS = [f"{KIT}/sg13g2_sram/lib/RM_IHPSG13_1P_256x{width}_c2_bm_bist_typ_1p20V_25C.lib"
             for width in (64, 48, 32)]

# scan pins of the kit's scan flops; the functional input is D
SCAN_PINS = {"SCD", "SCE"}


def fail(message):
    sys.exit(f"eco_compare.py: {message}")


# liberty

def read_liberty(path):
    """Pins, directions and functions of each cell, and whether it holds state."""
    cells = {}
    depth = 0
    cell = pin = None
    for line in open(path):
        text = line.strip()
        if depth == 1:
            match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', text)
            if match:
                cell = cells.setdefault(match.group(1), {"pins": {}, "state": False})
        elif depth == 2 and cell is not None:
            match = re.match(r'pin\s*\(\s*"?([\w$\[\]]+)"?\s*\)', text)
            if match:
                pin = cell["pins"].setdefault(match.group(1), {"direction": None, "function": None})
            if re.match(r"(ff|latch|statetable|ff_bank|latch_bank)\s*\(", text):
                cell["state"] = True
        elif depth == 3 and pin is not None:
            match = re.match(r'(direction|function)\s*:\s*"?([^";]*)"?\s*;', text)
            if match:
                pin[match.group(1)] = match.group(2).strip()
        depth += text.count("{") - text.count("}")
        if depth <= 2:
            pin = None
        if depth <= 1:
            cell = None
    if not cells:
        fail(f"no cell read from {path}")
    return cells


def compile_function(text):
    """A liberty function as a Python expression over v (pin words) and M (all ones)."""
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!'*&+|^()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        fail(f"unparsed function {text!r}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            result = f"(M ^ {primary()})"
        elif token == "(":
            result = disjunction()
            if take() != ")":
                fail(f"unbalanced function {text!r}")
        elif token == "1":
            result = "M"
        elif token == "0":
            result = "0"
        else:
            result = f"v[{token!r}]"
        while peek() == "'":
            take()
            result = f"(M ^ {result})"
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def conjunction():
        result = exclusive()
        while peek() in ("*", "&") or peek() not in (None, "+", "|", ")", "^"):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def disjunction():
        result = conjunction()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {conjunction()})"
        return result

    expression = disjunction()
    if position != len(tokens):
        fail(f"trailing tokens in function {text!r}")
    return expression


class Library:
    def __init__(self):
        self.cells = read_liberty(STDCELL_LIB)
        self.code = {}
        for name, cell in self.cells.items():
            for pin, data in cell["pins"].items():
                if data["direction"] == "output" and data["function"] and not cell["state"]:
                    self.code[name, pin] = compile(compile_function(data["function"]), f"{name}.{pin}", "eval")

    def combinational(self, kind):
        return kind in self.cells and not self.cells[kind]["state"]

    def state_function(self, kind, pin):
        if kind in self.cells:
            return self.cells[kind]["pins"].get(pin, {}).get("function")
        return None


# netlists

def netlist_json(verilog, json_path):
    """The netlist, flattened, as Yosys's JSON; remade when the netlist is newer."""
    if os.path.exists(json_path) and os.path.getmtime(json_path) >= os.path.getmtime(verilog):
        return json_path
    script = (f"read_liberty -lib {STDCELL_LIB}; read_liberty -lib {' '.join(SRAM_LIBS)}; "
              f"read_verilog {verilog}; hierarchy -top vdec_core; "
              "setattr -mod -unset keep_hierarchy *; flatten; select -module vdec_core; "
              f"write_json -selected {json_path}.part")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"yosys could not read {verilog}:\n{result.stderr[-2000:]}")
    os.replace(f"{json_path}.part", json_path)
    return json_path


def normal(name):
    """One hierarchy separator for both kinds of netlist: Yosys's flatten and OpenROAD's."""
    return name.replace("/", ".")


class Netlist:
    def __init__(self, verilog, work, library):
        self.path = verilog
        self.library = library
        stem = os.path.join(work, os.path.splitext(os.path.basename(verilog))[0] + "_"
                            + hashlib.sha1(os.path.abspath(verilog).encode()).hexdigest()[:8])
        module = json.load(open(netlist_json(verilog, stem + ".json")))["modules"]["vdec_core"]

        # cells, with one entry a pin bit
        self.cells = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, cell in module["cells"].items():
            directions = cell.get("port_directions")
            if directions is None:
                fail(f"{verilog}: cell {name} of unknown kind {cell['type']}")
            pins = {}
            for pin, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    key = pin if len(bits) == 1 else f"{pin}[{index}]"
                    pins[key] = bit
                    if directions[pin] == "output":
                        if isinstance(bit, int):
                            if bit in self.driver:
                                fail(f"{verilog}: net {bit} has two drivers")
                            self.driver[bit] = (name, key)
                    else:
                        self.loads[bit].append((name, key))
            outputs = {pin for pin, direction in directions.items() if direction == "output"}
            self.cells[name] = {"kind": cell["type"], "pins": pins,
                                "outputs": {key for key in pins if key.split("[")[0] in outputs}}

        # ports and net names
        self.inputs = {}
        self.outputs = {}
        for port, data in module["ports"].items():
            offset = data.get("offset", 0)
            for index, bit in enumerate(data["bits"]):
                key = port if len(data["bits"]) == 1 else f"{port}[{offset + index}]"
                (self.inputs if data["direction"] == "input" else self.outputs)[key] = bit
        self.port_bits = set(self.inputs.values()) | set(self.outputs.values())
        self.port_keys = {bit: f"port:{key}" for key, bit in self.inputs.items()}
        self.names = {}
        for name, data in sorted(module["netnames"].items(), key=lambda item: (item[1]["hide_name"], len(item[0]))):
            offset = data.get("offset", 0)
            for index, bit in enumerate(data["bits"]):
                key = name if len(data["bits"]) == 1 else f"{name}[{offset + index}]"
                self.names.setdefault(bit, key)
        self.by_name = {normal(name): name for name in self.cells}

    def registers(self):
        """Cells that hold state, by their normalized names."""
        return {normal(name): name for name, cell in self.cells.items()
                if not self.library.combinational(cell["kind"]) and cell["kind"] in self.library.cells}

    def net_name(self, bit):
        return self.names.get(bit, f"<{bit}>")


# signatures and structure

def cut_key(netlist, bit):
    """The free variable that a net stands for and its polarity, or None for a gate's output."""
    if bit in netlist.port_keys:
        return netlist.port_keys[bit], False
    source = netlist.driver.get(bit)
    if source is None:
        return f"undriven:{normal(netlist.net_name(bit))}", False
    name, pin = source
    kind = netlist.cells[name]["kind"]
    if netlist.library.combinational(kind):
        return None
    function = netlist.library.state_function(kind, pin)
    if function in ("IQ", "IQN"):
        return normal(name), function == "IQN"
    return f"{normal(name)}/{pin}", False


def propagate(netlist, bits, leaf, gate, values):
    """Values of the nets and their fan-in: leaf for cut points and constants, gate for logic."""
    todo = list(bits)
    active = set()
    while todo:
        bit = todo[-1]
        if bit in values:
            todo.pop()
            continue
        if not isinstance(bit, int):
            values[bit] = leaf(bit, None)
            todo.pop()
            continue
        key = cut_key(netlist, bit)
        if key is not None:
            values[bit] = leaf(bit, key)
            todo.pop()
            continue
        name, pin = netlist.driver[bit]
        cell = netlist.cells[name]
        inputs = {other_pin: other for other_pin, other in cell["pins"].items() if other_pin not in cell["outputs"]}
        missing = [other for other in inputs.values() if other not in values]
        if missing:
            if bit in active:
                fail(f"{netlist.path}: combinational loop through {name}")
            active.add(bit)
            todo.extend(missing)
            continue
        values[bit] = gate(cell, pin, {other_pin: values[other] for other_pin, other in inputs.items()})
        todo.pop()
    return values


class Signatures:
    """Values of every net under the same words on every netlist: random
    patterns, then patterns around the models that proofs found."""

    def __init__(self, width, seed):
        self.width = width
        self.seed = seed
        self.patterns = []
        self.words = {}

    @property
    def size(self):
        return self.width + len(self.patterns)

    def word(self, key):
        if key not in self.words:
            digest = hashlib.sha256(f"{self.seed}:{key}".encode()).digest()
            word = random.Random(digest).getrandbits(self.size)
            for index, pattern in enumerate(self.patterns):
                if key in pattern:
                    position = self.width + index
                    word = (word & ~(1 << position)) | (pattern[key] << position)
            self.words[key] = word
        return self.words[key]

    def add(self, model, variants=15):
        """A model, and copies of it with about one cut point in eight flipped."""
        generator = random.Random(f"{self.seed}:{len(self.patterns)}")
        self.patterns.append(dict(model))
        for _ in range(variants):
            self.patterns.append({key: value ^ (generator.random() < 0.125) for key, value in model.items()})
        self.words = {}

    def evaluate(self, netlist, bits=None):
        mask = (1 << self.size) - 1
        library = netlist.library

        def leaf(bit, key):
            if bit == "0":
                return 0
            if bit == "1":
                return mask
            if key is None:
                return self.word("undefined")
            return self.word(key[0]) ^ (mask if key[1] else 0)

        def gate(cell, pin, inputs):
            code = library.code.get((cell["kind"], pin))
            if code is None:
                fail(f"{netlist.path}: no function for {cell['kind']}/{pin}")
            return eval(code, {"M": mask}, {"v": inputs})

        return propagate(netlist, list(netlist.driver) if bits is None else bits, leaf, gate, {})


def structures(netlist, bits):
    """A hash of each net's gate structure over named cut points; equal hashes mean equal cones."""
    def leaf(bit, key):
        return hash(("constant", bit)) if key is None else hash(("cut",) + key)

    def gate(cell, pin, inputs):
        return hash((cell["kind"], pin) + tuple(sorted(inputs.items())))

    return propagate(netlist, bits, leaf, gate, {})


def points(netlist):
    """Register inputs but clock and scan, macro inputs and output ports, by label."""
    result = {}
    for name, cell in netlist.cells.items():
        kind = cell["kind"]
        if netlist.library.combinational(kind):
            continue
        for pin, bit in cell["pins"].items():
            if pin in cell["outputs"]:
                continue
            if kind in netlist.library.cells and (pin in SCAN_PINS or pin == "CLK"):
                continue
            result[f"{normal(name)}/{pin}"] = bit
    for key, bit in netlist.outputs.items():
        result[f"port:{key}"] = bit
    return result


# cones and proofs

def cone(netlist, bits, stop=()):
    """Combinational cells in the fan-in of the nets, cut at state, ports and the nets in stop."""
    cells = {}
    seen = set()
    todo = list(bits)
    while todo:
        bit = todo.pop()
        if bit in seen or bit in stop or not isinstance(bit, int) or cut_key(netlist, bit) is not None:
            continue
        seen.add(bit)
        name = netlist.driver[bit][0]
        cell = netlist.cells[name]
        cells[name] = True
        todo.extend(other for pin, other in cell["pins"].items() if pin not in cell["outputs"])
    return list(cells)


def verilog_cone(netlist, prefix, bit, inputs, lines):
    """Assignments for the cone of a net; cut points become the shared inputs."""
    library = netlist.library

    def signal(bit):
        if bit in ("0", "1"):
            return f"1'b{bit}"
        key = cut_key(netlist, bit)
        if key is None:
            return f"{prefix}{bit}".replace("-", "n")
        if key[0].startswith("undriven:"):
            fail(f"{netlist.path}: undriven net {netlist.net_name(bit)} in a proven cone")
        variable = inputs.setdefault(key[0], f"i{len(inputs)}")
        return f"~{variable}" if key[1] else variable

    for name in reversed(cone(netlist, [bit])):
        cell = netlist.cells[name]
        for pin in cell["outputs"]:
            expression = compile_function(library.cells[cell["kind"]]["pins"][pin]["function"])
            expression = re.sub(r"v\['(\w+)'\]", lambda match: signal(cell["pins"][match.group(1)]), expression)
            expression = expression.replace("(M ^ ", "(~").replace("M", "1'b1")
            lines.append((signal(cell["pins"][pin]), expression))
    return signal(bit)


def prove(pairs, work, name, timeout=600):
    """Yosys's SAT solver on a miter for each pair (label, netlist, net, netlist, net[, inverted]).

    Returns for each pair 'proven', 'timeout', or the model that tells the
    two nets apart, by cut point."""
    path = os.path.join(work, f"{name}.v")
    script = []
    variables = []
    with open(path, "w") as file:
        for index, (label, left, left_bit, right, right_bit, *inverted) in enumerate(pairs):
            inputs = {}
            lines = []
            left_signal = verilog_cone(left, "a_", left_bit, inputs, lines)
            right_signal = verilog_cone(right, "b_", right_bit, inputs, lines)
            file.write(f"// {label}\nmodule miter{index} (input [{len(inputs)}:0] cut, output differ);\n")
            for key, variable in inputs.items():
                file.write(f"  wire {variable} = cut[{int(variable[1:])}]; // {key}\n")
            file.write("".join(f"  wire {wire};\n" for wire, _ in lines))
            file.write("".join(f"  assign {wire} = {expression};\n" for wire, expression in lines))
            complement = " ^ 1'b1" if inverted and inverted[0] else ""
            file.write(f"  assign differ = {left_signal} ^ {right_signal}{complement};\nendmodule\n")
            script.append(f"sat -prove differ 0 -timeout {timeout} -show-inputs miter{index}")
            variables.append(list(inputs))
    log_path = os.path.join(work, f"{name}.log")
    if os.path.exists(log_path):
        os.remove(log_path)
    subprocess.run(["yosys", "-q", "-l", log_path, "-p", f"read_verilog {path}; proc; opt_clean; " + "; ".join(script)],
                   capture_output=True, text=True)
    sections = re.split(r"Executing SAT pass", open(log_path).read())[1:]
    if len(sections) != len(pairs):
        fail(f"{name}: {len(sections)} proofs ran of {len(pairs)}, see {log_path}")
    results = []
    for keys, section in zip(variables, sections):
        if "no model found: SUCCESS!" in section:
            results.append("proven")
        elif "model found: FAIL!" in section:
            value = re.search(r"^\s*\\cut\s+\S+\s+\S+\s+([01]+)\s*$", section, re.M)
            if value is None:
                fail(f"{name}: model without values, see {log_path}")
            value = value.group(1)[::-1]
            results.append({key: int(value[index]) for index, key in enumerate(keys)})
        elif "TIMEOUT" in section.upper():
            results.append("timeout")
        else:
            fail(f"{name}: no verdict in a proof, see {log_path}")
    return results


# commands

def load(paths, work, width, seed):
    library = Library()
    signatures = Signatures(width, seed)
    netlists = [Netlist(path, work, library) for path in paths]
    return library, signatures, netlists


def classify(old, new, signatures, work, name, labels=None):
    """Points of both netlists as equal in structure, different in a random
    pattern, or proven either way. Fails on a time-out."""
    old_points = points(old)
    new_points = points(new)
    common = sorted(set(old_points) & set(new_points)) if labels is None else labels
    old_structure = structures(old, [old_points[label] for label in common])
    new_structure = structures(new, [new_points[label] for label in common])
    old_values = signatures.evaluate(old, [old_points[label] for label in common])
    new_values = signatures.evaluate(new, [new_points[label] for label in common])
    verdicts = {}
    pairs = []
    for label in common:
        old_bit, new_bit = old_points[label], new_points[label]
        if old_structure[old_bit] == new_structure[new_bit]:
            verdicts[label] = "same structure"
        elif old_values[old_bit] != new_values[new_bit]:
            verdicts[label] = "differ in random patterns"
        else:
            pairs.append((label, old, old_bit, new, new_bit))
    for (label, *_), result in zip(pairs, prove(pairs, work, name) if pairs else []):
        if result == "timeout":
            fail(f"{name}: the proof of {label} timed out")
        verdicts[label] = "proven equal" if result == "proven" else "differ in a model"
    return verdicts, sorted(set(old_points) - set(new_points)), sorted(set(new_points) - set(old_points))


def run_compare(args):
    _, signatures, (old, new) = load([args.old, args.new], args.work, args.width, args.seed)
    verdicts, only_old, only_new = classify(old, new, signatures, args.work, "compare")
    counts = collections.Counter(verdicts.values())
    print(f"compare: {len(old.registers())} registers in the first netlist, {len(new.registers())} in the second")
    print(f"compare: {len(verdicts)} register inputs, macro inputs and outputs: "
          + ", ".join(f"{count} {verdict}" for verdict, count in sorted(counts.items())))
    for label in only_old:
        print(f"compare: only in the first netlist: {label}")
    for label in only_new:
        print(f"compare: only in the second netlist: {label}")
    changed = sorted(label for label, verdict in verdicts.items() if verdict.startswith("differ"))
    for label in changed:
        print(f"compare: changed: {label} ({verdicts[label]})")
    registers = sorted({label.rsplit("/", 1)[0] for label in changed if not label.startswith("port:")})
    with open(args.out, "w") as file:
        json.dump({"changed": changed, "registers": registers, "only_old": only_old, "only_new": only_new}, file, indent=1)
    print(f"compare: {len(registers)} registers changed: {' '.join(registers)}")
    if only_old or only_new:
        fail("the netlists have different registers, macros or ports")
    if not registers:
        fail("no register changed")
    if any(label.startswith("port:") or old.cells[old.by_name[label.rsplit("/", 1)[0]]]["kind"] not in old.library.cells
           for label in changed):
        fail("a macro input or an output port changed")


def patched_netlist(database, cells, reconnect, dead, net_names):
    """The database with the patch applied, for the proofs."""
    result = copy.copy(database)
    result.path = database.path + " (patched)"
    result.cells = dict(database.cells)
    result.driver = dict(database.driver)
    result.loads = collections.defaultdict(list, {bit: list(pins) for bit, pins in database.loads.items()})
    result.names = dict(database.names)
    bits = {}
    for index, (bit, name) in enumerate(net_names.items()):
        bits[bit] = -1 - index
        result.names[-1 - index] = name

    def target(side, bit):
        return bits[bit] if side == "new" else bit

    for name, cell in cells.items():
        pins = {pin: target(*end) for pin, end in cell["pins"].items()}
        result.cells[name] = {"kind": cell["kind"], "pins": pins, "outputs": cell["outputs"]}
        for pin, bit in pins.items():
            if pin in cell["outputs"]:
                result.driver[bit] = (name, pin)
            else:
                result.loads[bit].append((name, pin))
    for instance, pin, end in reconnect:
        cell = dict(result.cells[instance])
        cell["pins"] = dict(cell["pins"])
        result.loads[cell["pins"][pin]].remove((instance, pin))
        cell["pins"][pin] = target(*end)
        result.loads[cell["pins"][pin]].append((instance, pin))
        result.cells[instance] = cell
    for name in dead:
        cell = result.cells.pop(name)
        for pin, bit in cell["pins"].items():
            if pin in cell["outputs"]:
                del result.driver[bit]
            else:
                result.loads[bit].remove((name, pin))
    return result


def run_patch(args):
    library, signatures, (database, new) = load([args.database, args.new], args.work, args.width, args.seed)
    changes = json.load(open(args.changes))
    database_registers = database.registers()
    missing = [key for key in changes["registers"] if key not in database_registers]
    if missing:
        fail(f"changed registers not in the database: {' '.join(missing)}")
    new_points = points(new)
    targets = {label: new_points[label] for label in changes["changed"]}

    # Of equal nets of the database, the one with the strongest driver is
    # taken, unless the new loads break its fanout limit or it is a port or a
    # hold delay cell's output. A register's own output often drives a long
    # net already, where its repair buffer drives a short one. The new loads
    # of a net are counted over the whole new cone, before it is cut, and
    # summed over the new nets that it serves.
    new_cone = set(cone(new, list(targets.values())))

    def preference(bit, need):
        source = database.driver.get(bit)
        kind = database.cells[source[0]]["kind"] if source else ""
        strength = re.search(r"_(\d+)$", kind)
        loads = len(database.loads[bit])
        return (bit in database.port_bits, loads + need > args.fanout_limit, "dlygate" in kind,
                -int(strength.group(1)) if strength else 0, not database.library.combinational(kind), loads, bit)

    candidates = [bit for bit in database.driver if isinstance(bit, int)]

    # Matches rest on signatures and each is proven; a model that refutes a
    # match joins the patterns, and the cones are matched again. A net whose
    # complement the database has takes an inverter with --complements.
    proven = set()
    refuted = set()
    for round_number in range(1, args.rounds + 1):
        database_values = signatures.evaluate(database)
        new_values = signatures.evaluate(new)
        mask = (1 << signatures.size) - 1
        functions = {}
        for bit in candidates:
            functions.setdefault(database_values[bit], []).append(bit)
        links = {}
        added = []
        planned = collections.Counter()
        todo = list(targets.values())
        while todo:
            bit = todo.pop()
            if bit in links or not isinstance(bit, int):
                continue
            need = sum(name in new_cone for name, _ in new.loads[bit])
            match = [("same", other) for other in sorted(functions.get(new_values[bit], []),
                                                         key=lambda other: preference(other, need + planned[other]))
                     if (bit, "same", other) not in refuted]
            if not match and args.complements:
                match = [("inverted", other) for other in sorted(functions.get(mask ^ new_values[bit], []),
                                                                 key=lambda other: preference(other, 1))
                         if (bit, "inverted", other) not in refuted]
            key = cut_key(new, bit)
            if key is not None and not match:
                fail(f"the new cut point {key[0]} has no match in the database")
            if match:
                links[bit] = match[0]
                planned[match[0][1]] += need
                continue
            links[bit] = None
            name = new.driver[bit][0]
            if name not in added:
                added.append(name)
                cell = new.cells[name]
                todo.extend(other for pin, other in cell["pins"].items() if pin not in cell["outputs"])
        pairs = [(f"{database.net_name(link[1])} {link[0]} {new.net_name(bit)}", database, link[1], new, bit,
                  link[0] == "inverted")
                 for bit, link in links.items() if link is not None and (bit,) + link not in proven]
        results = prove(pairs, args.work, f"patch_round{round_number}") if pairs else []
        for (_, _, other, _, bit, inverted), result in zip(pairs, results):
            link = (bit, "inverted" if inverted else "same", other)
            if result == "proven":
                proven.add(link)
            else:
                refuted.add(link)
                if result != "timeout":
                    signatures.add(result)
        print(f"patch: round {round_number}: {signatures.size} patterns, {len(added)} gates to copy, "
              f"{len(pairs)} matches tried, {len(pairs) - results.count('proven')} refuted")
        if len(pairs) == results.count("proven"):
            break
    else:
        fail(f"matches still refuted after {args.rounds} rounds")
    reused = {bit: link for bit, link in links.items() if link is not None}

    # the cells to add: copies of the new synthesis's gates, and an inverter
    # for each net matched by its complement
    cells = {}
    origin = {}
    for name in added:
        cell = new.cells[name]
        pins = {}
        for pin, bit in cell["pins"].items():
            if not isinstance(bit, int):
                fail(f"{name} has the constant input {bit}; no tie cell is chosen for it")
            link = links.get(bit)
            pins[pin] = ("database", link[1]) if link is not None and link[0] == "same" and pin not in cell["outputs"] \
                else ("new", bit)
        cells[name] = {"kind": cell["kind"], "pins": pins, "outputs": cell["outputs"]}
        origin[name] = name
    for bit, (kind, other) in reused.items():
        if kind == "inverted":
            cells[f"inverter:{bit}"] = {"kind": args.inverter, "pins": {"A": ("database", other), "Y": ("new", bit)},
                                        "outputs": {"Y"}}
            origin[f"inverter:{bit}"] = f"complement of {database.net_name(other)}"

    # new names, free in the database
    cell_names = {}
    net_names = {}
    taken = set(database.cells) | set(database.names.values())
    for name, cell in cells.items():
        index = len(cell_names)
        while f"eco1_{index}" in taken:
            index += 1
        cell_names[name] = f"eco1_{index}"
        taken.add(cell_names[name])
        for pin in sorted(cell["outputs"]):
            index = len(net_names)
            while f"eco1_net_{index}" in taken:
                index += 1
            net_names[cell["pins"][pin][1]] = f"eco1_net_{index}"
            taken.add(f"eco1_net_{index}")
    cells = {cell_names[name]: cell for name, cell in cells.items()}

    # register pins to reconnect, and the gates that this leaves unloaded
    reconnect = []
    loads = {bit: len(pins) for bit, pins in database.loads.items()}
    used = {other for _, other in reused.values()}
    dead = []
    todo = []
    for label, bit in targets.items():
        register, pin = label.rsplit("/", 1)
        instance = database.by_name[register]
        old_bit = database.cells[instance]["pins"][pin]
        link = links[bit]
        reconnect.append((instance, pin, ("database", link[1]) if link is not None and link[0] == "same" else ("new", bit)))
        loads[old_bit] -= 1
        todo.append(old_bit)
    while todo:
        bit = todo.pop()
        if loads.get(bit, 0) > 0 or bit in database.port_bits or bit in used or cut_key(database, bit) is not None:
            continue
        name = database.driver[bit][0]
        cell = database.cells[name]
        if name in dead or any(loads.get(cell["pins"][output], 0) > 0 or cell["pins"][output] in used
                               for output in cell["outputs"]):
            continue
        dead.append(name)
        for pin, other in cell["pins"].items():
            if pin not in cell["outputs"]:
                loads[other] = loads.get(other, 0) - 1
                todo.append(other)

    # the patched database: every other point as in the database, in random
    # patterns, and the changed ones proven against the new synthesis
    patched = patched_netlist(database, cells, reconnect, dead, net_names)
    patched_points = points(patched)
    database_points = points(database)
    patched_values = signatures.evaluate(patched, list(patched_points.values()))
    database_values = signatures.evaluate(database, list(database_points.values()))
    differing = [label for label in database_points if label not in targets and
                 (label not in patched_points
                  or patched_values[patched_points[label]] != database_values[database_points[label]])]
    if differing:
        fail(f"the patch changes {' '.join(differing[:10])}")
    results = prove([(label, patched, patched_points[label], new, bit) for label, bit in targets.items()],
                    args.work, "patch_registers")
    if any(result != "proven" for result in results):
        fail("a patched register input was not proven equal to the new synthesis")
    print(f"patch: {sum((bit,) + link in proven for bit, link in reused.items())} reused nets and {len(results)} patched register inputs proven equal "
          f"to the new synthesis; every other point as before in {signatures.size} patterns")

    # the patch as OpenROAD commands on $block
    def net(side, bit):
        return net_names[bit] if side == "new" else database.net_name(bit)

    dead_nets = [database.net_name(database.cells[name]["pins"][pin]) for name in dead
                 for pin in database.cells[name]["outputs"]]
    with open(args.tcl, "w") as file:
        for name in net_names.values():
            file.write(f"odb::dbNet_create $block {name}\n")
        for name, cell in cells.items():
            file.write(f"set cell [odb::dbInst_create $block [$db findMaster {cell['kind']}] {name}]\n")
            for pin, end in sorted(cell["pins"].items()):
                file.write(f"[$cell findITerm {pin}] connect [find_net {{{net(*end)}}}]\n")
        for instance, pin, end in reconnect:
            file.write(f"lappend changed_pins {{{instance}/{pin}}}\n")
            file.write(f"set pin [[find_inst {{{instance}}}] findITerm {pin}]\n")
            file.write(f"$pin disconnect\n$pin connect [find_net {{{net(*end)}}}]\n")
        for name in dead:
            file.write(f"odb::dbInst_destroy [find_inst {{{name}}}]\n")
        for name in dead_nets:
            file.write(f"odb::dbNet_destroy [find_net {{{name}}}]\n")

    added_kinds = collections.Counter(cell["kind"] for cell in cells.values())
    removed_kinds = collections.Counter(database.cells[name]["kind"] for name in dead)
    origins = {cell_names[name]: source for name, source in origin.items()}
    report = {
        "added": {name: {"kind": cell["kind"], "from": origins[name]} for name, cell in cells.items()},
        "removed": {name: database.cells[name]["kind"] for name in dead},
        "reused": {database.net_name(other): f"{kind} {new.net_name(bit)}" for bit, (kind, other) in reused.items()},
        "reconnected": {f"{instance}/{pin}": net(*end) for instance, pin, end in reconnect},
        "removed_nets": dead_nets,
        "added_kinds": dict(sorted(added_kinds.items())), "removed_kinds": dict(sorted(removed_kinds.items())),
        "patterns": signatures.size,
    }
    with open(args.out, "w") as file:
        json.dump(report, file, indent=1)
    print(f"patch: {len(cells)} gates added: " + ", ".join(f"{kind} {count}" for kind, count in sorted(added_kinds.items())))
    print(f"patch: {len(dead)} gates removed: " + ", ".join(f"{kind} {count}" for kind, count in sorted(removed_kinds.items())))
    print(f"patch: {len(report['reused'])} nets of the database reused, "
          f"{sum(kind == 'inverted' for kind, _ in reused.values())} of them through an inverter")
    for pin, name in report["reconnected"].items():
        print(f"patch: {pin} -> {name}")


def run_check(args):
    """The ECO's database against the new synthesis at the changed points,
    and against the start database at every other point."""
    _, signatures, (database, new, start) = load([args.database, args.new, args.start], args.work, args.width, args.seed)
    changes = json.load(open(args.changes))
    verdicts, _, _ = classify(database, new, signatures, args.work, "check_changed", changes["changed"])
    for label in changes["changed"]:
        print(f"check: {label}: {verdicts[label]} to the new synthesis")
    start_points = points(start)
    others = [label for label in points(database) if label in start_points and label not in changes["changed"]]
    kept, only_database, only_start = classify(database, start, signatures, args.work, "check_kept", others)
    counts = collections.Counter(kept.values())
    print(f"check: {len(kept)} other points against the start database: "
          + ", ".join(f"{count} {verdict}" for verdict, count in sorted(counts.items())))
    lost = sorted(set(start_points) - set(points(database)))
    for label in lost:
        print(f"check: {label} of the start database is missing")
    failed = [label for label in changes["changed"] if verdicts[label] != "proven equal" and verdicts[label] != "same structure"]
    failed += [label for label, verdict in kept.items() if verdict.startswith("differ")]
    for label in failed:
        print(f"check: FAIL {label}")
    if failed or lost:
        fail(f"{len(failed)} points differ, {len(lost)} missing")
    print("check: the ECO's database matches the new synthesis")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="folder for the netlists' JSON, the miters and their logs")
    parser.add_argument("--width", type=int, default=1 << 17, help="random patterns")
    parser.add_argument("--seed", type=int, default=1)
    commands = parser.add_subparsers(dest="command", required=True)
    compare = commands.add_parser("compare", help="points that differ between two syntheses")
    compare.add_argument("old")
    compare.add_argument("new")
    compare.add_argument("--out", required=True)
    patch = commands.add_parser("patch", help="gates that bring the database to the new synthesis")
    patch.add_argument("database")
    patch.add_argument("new")
    patch.add_argument("--changes", required=True)
    patch.add_argument("--tcl", required=True)
    patch.add_argument("--out", required=True)
    patch.add_argument("--rounds", type=int, default=12)
    patch.add_argument("--complements", action="store_true",
                       help="reuse a net of the complementary function through an inverter")
    patch.add_argument("--inverter", default="sg13g2_inv_1")
    patch.add_argument("--fanout-limit", type=int, default=8, help="the kit's max_fanout")
    check = commands.add_parser("check", help="the patched database against the new synthesis and the start")
    check.add_argument("database")
    check.add_argument("new")
    check.add_argument("start")
    check.add_argument("--changes", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    {"compare": run_compare, "patch": run_patch, "check": run_check}[args.command](args)


if __name__ == "__main__":
    main()
