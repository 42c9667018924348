import argparse
import re
import sys
import tomllib

import odb

# macro rows, south to north: orientation, pin side and macros west to east
ROWS = [
    ("MX", "north", ["tb0", "tb1", "tb2"]),
    ("R0", "south", ["tb3", "res", "uf0", "uf1"]),
    ("MX", "north", ["ur0", "ur1", "ur2"]),
    ("R0", "south", ["ur3", "ur4"]),
    ("MX", "north", ["nv0", "nv1"]),
]
MASTERS = {
    "tb": "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "ur": "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "nv": "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "res": "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "uf": "RM_IHPSG13_1P_256x32_c2_bm_bist",
}
WEST_CHANNEL = 100.0
ROW_CHANNEL = 40.0
HALO = 10.0
STACK_GAP = 2.0
BANDS = {1: (200.0, 240.0), 2: (150.0, 180.0), 3: (150.0, 200.0)}
MIDDLE_LIMIT = 0.70

# the top's core at 52% leaves the partition 58.3% of its own core after
# synthesis; repair to 80% of the slew and capacitance limits adds about two
# points (R7: 60.1%), and the limit leaves one more for the ECO
UTILIZATION_LIMIT = 0.61

PIN_LAYERS = {"Metal2", "Metal4"}
WEST_PINS = ("tile_", "hdr_", "req_")
EAST_PINS = ("pix_",)
WEST_LIMIT = 0.25
EAST_LIMIT = 0.80

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SCAN_CHAINS = 8
SCAN_MASTERS = {"sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2", "sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2"}
SYNC_MODULE = "vdec_sync"

# top: the nets of each region's straps, layer by layer
STRIP_NETS = {"VDD", "VSS"}
PARTITION_NETS = {"VDD_DEC", "VSS"}
STRIP_LAYERS = ["Metal5", "TopMetal1", "TopMetal2"]
PARTITION_LAYERS = ["TopMetal1", "TopMetal2"]
TAP_COUNTS = {("VDD_DEC", "partition"): 6, ("VSS", "partition"): 3, ("VDD", "strip"): 4, ("VSS", "strip"): 3}


class Report:
    def __init__(self, pending=()):
        self.passed = 0
        self.failed = 0
        self.pending = set(pending)

    def check(self, name, problems):
        # a miss listed in signoff/pending under floorplan-<first word> is
        # reported and not counted; a listed check that passes fails, since
        # its row must then be removed
        key = "floorplan-" + name.split(":")[0].split()[0]
        if key in self.pending and not problems:
            self.failed += 1
            print(f"FAIL {name}: passes, but {key} stands in signoff/pending")
            return
        if problems and key in self.pending:
            print(f"FAIL {name} (pending: {key})")
            for problem in problems[:20]:
                print(f"    {problem}")
            return
        if problems:
            self.failed += 1
            print(f"FAIL {name}")
            for problem in problems[:20]:
                print(f"    {problem}")
            if len(problems) > 20:
                print(f"    ... and {len(problems) - 20} more")
        else:
            self.passed += 1
            print(f"PASS {name}")


def read_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2)
    return settings


def sync_instances(netlist):
    """Instance paths (with '/') of every vdec_sync in a hierarchical netlist."""
    modules = {}
    current = None
    instance = re.compile(r"^\s+(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\($")
    with open(netlist) as handle:
        for line in handle:
            match = re.match(r"^module\s+(\\\S+|\w+)", line)
            if match:
                current = match.group(1).lstrip("\\")
                modules[current] = []
                continue
            match = instance.match(line)
            if match and current is not None:
                modules[current].append((match.group(1).lstrip("\\"), match.group(2).lstrip("\\")))
    used = {kind for children in modules.values() for kind, _ in children}
    tops = [name for name in modules if name not in used]
    found = []

    def walk(module, path):
        for kind, name in modules.get(module, []):
            if kind not in modules:
                continue
            child = f"{path}/{name}" if path else name
            if kind.split("$")[0] == SYNC_MODULE:
                found.append(child)
            walk(kind, child)

    for top in tops:
        walk(top, "")
    return found


def shape_layer(shape):
    """Layer name of a special-wire shape; the top layer for a via."""
    if shape.isVia():
        via = shape.getTechVia() or shape.getBlockVia()
        return via.getTopLayer().getName()
    return shape.getTechLayer().getName()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def find_macro(block, key):
    pattern = re.compile(rf"(^|[/.])u_{key}([/.]|$)")
    return [inst for inst in block.getInsts()
            if inst.getMaster().isBlock() and pattern.search(inst.getName())]


def pin_side(inst):
    """Side of the placed macro that carries its signal pins."""
    box = inst.getBBox()
    middle = (box.yMin() + box.yMax()) / 2
    low = high = 0
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getBBox()
        if (pin.yMin() + pin.yMax()) / 2 < middle:
            low += 1
        else:
            high += 1
    return "south" if low > high else "north"


def check_macros(block, report):
    core = block.getCoreArea()
    grid = block.getTech().getManufacturingGrid() if block.getTech().hasManufacturingGrid() else 1
    placed_rows = []
    problems = []
    for index, (orient, side, keys) in enumerate(ROWS, start=1):
        row = []
        for key in keys:
            found = find_macro(block, key)
            if len(found) != 1:
                problems.append(f"u_{key}: {len(found)} macros match")
                continue
            inst = found[0]
            master = MASTERS[re.sub(r"\d+$", "", key)]
            if inst.getMaster().getName() != master:
                problems.append(f"u_{key} is a {inst.getMaster().getName()}, planned {master}")
            if inst.getOrient() != orient:
                problems.append(f"u_{key} in row {index} is {inst.getOrient()}, planned {orient}")
            if pin_side(inst) != side:
                problems.append(f"u_{key} in row {index} has its pins on the {pin_side(inst)}, "
                                f"its band is to the {side}")
            row.append((key, inst))
        placed_rows.append(row)
    report.check("macros: rows, masters, orientation and pin sides", problems)

    problems = []
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    planned = {inst.getName() for row in placed_rows for _, inst in row}
    for inst in macros:
        box = inst.getBBox()
        name = inst.getName()
        if name not in planned:
            problems.append(f"{name} is not in the plan")
        if not inst.isFixed():
            problems.append(f"{name} is not fixed")
        if not (core.xMin() <= box.xMin() and box.xMax() <= core.xMax()
                and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()):
            problems.append(f"{name} lies outside the core")
        x, y = inst.getLocation()
        if x % grid or y % grid:
            problems.append(f"{name} at ({microns(block, x)}, {microns(block, y)}) is off the "
                            f"manufacturing grid")
    for first in range(len(macros)):
        for second in range(first + 1, len(macros)):
            a = macros[first].getBBox()
            b = macros[second].getBBox()
            if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
                problems.append(f"{macros[first].getName()} overlaps {macros[second].getName()}")
    report.check("macros: fixed, inside the core, on grid, no overlap", problems)
    return placed_rows


def check_rows_and_channels(block, placed_rows, report):
    core = block.getCoreArea()
    width = microns(block, core.xMax() - core.xMin())
    problems = []
    spans = []
    channels = []
    row_channels = {}
    for index, row in enumerate(placed_rows, start=1):
        if not row:
            spans.append(None)
            continue
        boxes = [inst.getBBox() for _, inst in row]
        if len({box.yMin() for box in boxes}) != 1:
            problems.append(f"row {index} is not level")
        xs = [box.xMin() for box in boxes]
        if xs != sorted(xs):
            problems.append(f"row {index} is not in its planned order west to east")
        spans.append((min(box.yMin() for box in boxes), max(box.yMax() for box in boxes)))
        west = microns(block, min(xs) - core.xMin())
        if west < WEST_CHANNEL - 0.01:
            problems.append(f"row {index}: west channel {west:.2f} um, planned {WEST_CHANNEL}")
        ordered = sorted(boxes, key=lambda box: box.xMin())
        row_channels[index] = [(core.xMin(), ordered[0].xMin())]
        for left, right in zip(ordered, ordered[1:]):
            gap = microns(block, right.xMin() - left.xMax())
            if gap < ROW_CHANNEL - 0.01:
                problems.append(f"row {index}: channel of {gap:.2f} um, planned {ROW_CHANNEL}")
            row_channels[index].append((left.xMax(), right.xMin()))
        channels.extend((low, high, ordered[0].yMin(), ordered[0].yMax()) for low, high in row_channels[index])
        if index in (4, 5):
            east = microns(block, max(box.xMax() for box in boxes) - core.xMin())
            if east > MIDDLE_LIMIT * width:
                problems.append(f"row {index} ends at {east:.1f} um, beyond {MIDDLE_LIMIT:.0%} of the core")
    if None not in spans:
        if spans[0][0] != core.yMin():
            problems.append("row 1 is not at the south edge of the core")
        for lower, upper in ((1, 2), (3, 4)):
            gap = microns(block, spans[upper][0] - spans[lower][1])
            if abs(gap - STACK_GAP) > 0.005:
                problems.append(f"rows {lower + 1} and {upper + 1} stand {gap:.2f} um apart, not back to back with a {STACK_GAP} um gap")
        # a net crosses back-to-back rows only where both leave a channel,
        # so each channel of the row with fewer macros lies within one of
        # its partner's
        for lower, upper in ((2, 3), (4, 5)):
            if len(row_channels[lower]) < len(row_channels[upper]):
                lower, upper = upper, lower
            for low, high in row_channels[upper]:
                if not any(other_low <= low and high <= other_high for other_low, other_high in row_channels[lower]):
                    problems.append(f"row {upper}: channel at x {microns(block, low):.1f} to {microns(block, high):.1f} "
                                    f"meets a macro of row {lower}")
        bands = {
            1: microns(block, spans[1][0] - spans[0][1]),
            2: microns(block, spans[3][0] - spans[2][1]),
            3: microns(block, core.yMax() - spans[4][1]),
        }
        for band, height in bands.items():
            low, high = BANDS[band]
            if not low <= height <= high:
                problems.append(f"band {band} is {height:.1f} um high, planned {low} to {high}")
    report.check("floorplan: rows, bands and channels", problems)

    problems = []
    halo = int(HALO * block.getDbUnitsPerMicron())
    macros = [inst.getBBox() for row in placed_rows for _, inst in row]
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for macro in macros:
            if (box.xMin() < macro.xMax() + halo and macro.xMin() - halo < box.xMax()
                    and box.yMin() < macro.yMax() + halo and macro.yMin() - halo < box.yMax()):
                problems.append(f"{inst.getName()} lies within {HALO} um of a macro")
                break
        for x_low, x_high, y_low, y_high in channels:
            if box.xMin() < x_high and x_low < box.xMax() and box.yMin() < y_high and y_low < box.yMax():
                problems.append(f"{inst.getName()} sits in a channel")
                break
    for row in block.getRows():
        box = row.getBBox()
        for x_low, x_high, y_low, y_high in channels:
            if box.xMin() < x_high and x_low < box.xMax() and box.yMin() < y_high and y_low < box.yMax():
                problems.append(f"row {row.getName()} runs into a channel")
                break
    blocked = [blockage.getBBox() for blockage in block.getBlockages()]
    for x_low, x_high, y_low, y_high in channels:
        if not any(box.xMin() <= x_low and x_high <= box.xMax() and box.yMin() <= y_low and y_high <= box.yMax()
                   for box in blocked):
            problems.append(f"no placement blockage covers the channel at x {microns(block, x_low):.1f} "
                            f"to {microns(block, x_high):.1f}, y {microns(block, y_low):.1f}")
    for swire in [swire for net in block.getNets() for swire in net.getSWires()]:
        for shape in swire.getWires():
            if shape.isVia() or shape_layer(shape) != "Metal4":
                continue
            for x_low, x_high, y_low, y_high in channels:
                if shape.xMin() < x_high and x_low < shape.xMax() and shape.yMin() < y_high and y_low < shape.yMax():
                    problems.append(f"a Metal4 strap of {swire.getNet().getName()} runs in a channel "
                                    f"at x {microns(block, shape.xMin()):.1f}")
                    break
    report.check("keep-outs: halos and channels free of cells, rows and Metal4 straps", problems)


def check_utilization(block, report):
    core = block.getCoreArea()
    core_area = (core.xMax() - core.xMin()) * (core.yMax() - core.yMin())
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or master.getName().startswith("sg13g2_fill"):
            continue
        used += master.getWidth() * master.getHeight()
    utilization = used / core_area
    repeaters = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                    for inst in block.getInsts() if is_repeater(inst))
    print(f"    utilization {utilization:.1%} (cells and macros over the core), "
          f"{(used - repeaters) / core_area:.1%} without buffers and inverters")
    problems = []
    if utilization > UTILIZATION_LIMIT:
        problems.append(f"utilization {utilization:.1%} exceeds {UTILIZATION_LIMIT:.0%}")
    report.check("utilization", problems)


def check_pins(block, report):
    die = block.getDieArea()
    width = die.xMax() - die.xMin()
    problems = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        pins = bterm.getBPins()
        if not pins:
            problems.append(f"{name} has no pin")
            continue
        for pin in pins:
            for box in pin.getBoxes():
                layer = box.getTechLayer().getName()
                if layer not in PIN_LAYERS:
                    problems.append(f"{name} is on {layer}")
                if box.yMax() != die.yMax():
                    problems.append(f"{name} is not on the north edge")
                position = (box.xMin() + box.xMax()) / 2 - die.xMin()
                if name.startswith(WEST_PINS) and position > WEST_LIMIT * width:
                    problems.append(f"{name} at {microns(block, position):.1f} um is not at the west end")
                if name.startswith(EAST_PINS) and position < EAST_LIMIT * width:
                    problems.append(f"{name} at {microns(block, position):.1f} um is not at the east end")
    report.check("pins: north edge, layers and groups", problems)


def check_layers(block, settings, report):
    problems = []
    low = settings.get("MIN_ROUTING_LAYER", "")
    high = settings.get("MAX_ROUTING_LAYER", "")
    if low not in SIGNAL_LAYERS:
        problems.append(f"MIN_ROUTING_LAYER is {low!r}")
    if high != SIGNAL_LAYERS[-1]:
        problems.append(f"MAX_ROUTING_LAYER is {high!r}, the top signal layer is {SIGNAL_LAYERS[-1]}")
    for variable in ("IO_PLACER_V", "IO_PLACER_H"):
        for layer in settings.get(variable, "").split():
            if layer not in SIGNAL_LAYERS:
                problems.append(f"{variable} names {layer}")
    for net in block.getNets():
        for wire in net.getSWires():
            for shape in wire.getWires():
                layer = shape_layer(shape)
                if layer not in SIGNAL_LAYERS:
                    problems.append(f"{net.getName()} has a special wire on {layer}")
                    break
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getName() not in SIGNAL_LAYERS:
                    problems.append(f"pin {bterm.getName()} is on {box.getTechLayer().getName()}")
    report.check("routing layers: Metal1 to Metal5 only", problems)


def is_repeater(inst):
    """One input, one output and no state: a buffer, inverter or delay cell."""
    master = inst.getMaster()
    if master.isBlock() or master.isSequential():
        return False
    directions = [term.getIoType() for term in master.getMTerms() if term.getSigType() not in ("POWER", "GROUND")]
    return directions.count("INPUT") == 1 and directions.count("OUTPUT") == 1


def loads_through_repeaters(net):
    """Input pins and ports that a net reaches, looking through repeaters."""
    pins = []
    ports = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        ports.extend(current.getBTerms())
        for iterm in current.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            if is_repeater(inst):
                output = [term for term in inst.getITerms() if term.isOutputSignal()][0]
                pending.append(output.getNet())
            else:
                pins.append(iterm)
    return pins, ports


def check_scan(block, settings, syncs, report):
    problems = []
    if settings.get("SCAN_CHAINS") != str(SCAN_CHAINS):
        problems.append(f"SCAN_CHAINS is {settings.get('SCAN_CHAINS')!r}, planned {SCAN_CHAINS}")
    sequential = [inst for inst in block.getInsts()
                  if not inst.getMaster().isBlock() and inst.getMaster().isSequential()]
    flops = {inst.getName(): inst for inst in sequential if inst.getMaster().getName() in SCAN_MASTERS}
    for inst in sequential:
        name = inst.getMaster().getName()
        if name not in SCAN_MASTERS and "gcp" not in name:
            problems.append(f"{inst.getName()} is a {name}, not a scan flop")

    first_stages = set()
    members = {}
    for path in syncs:
        stage_flops = [inst for name, inst in flops.items() if name.startswith(path + "/")]
        for inst in stage_flops:
            members[inst.getName()] = path
        names = {inst.getName() for inst in stage_flops}
        for inst in stage_flops:
            net = inst.findITerm("D").getNet()
            drivers = [iterm.getInst().getName() for iterm in net.getITerms() if iterm.isOutputSignal()] if net else []
            if not any(driver in names for driver in drivers):
                first_stages.add(inst.getName())
    print(f"    {len(syncs)} synchronizers, {len(first_stages)} first stages")

    chained = {}
    lengths = []
    for index in range(SCAN_CHAINS):
        start = block.findBTerm(f"scan_in[{index}]")
        end = block.findBTerm(f"scan_out[{index}]")
        if start is None or end is None:
            problems.append(f"no scan_in[{index}] or scan_out[{index}] port")
            continue
        net = start.getNet()
        length = 0
        last = None
        reached = False
        while net is not None:
            pins, ports = loads_through_repeaters(net)
            if any(port.getName() == end.getName() for port in ports):
                reached = True
            loads = [iterm for iterm in pins
                     if iterm.getMTerm().getName() == "SCD" and iterm.getInst().getName() in flops]
            if not loads:
                break
            if len(loads) > 1:
                problems.append(f"chain {index} forks at {net.getName()}")
                break
            inst = loads[0].getInst()
            if inst.getName() in chained:
                problems.append(f"{inst.getName()} is in chains {chained[inst.getName()]} and {index}")
                break
            chained[inst.getName()] = index
            length += 1
            last = inst
            net = inst.findITerm("Q").getNet()
        lengths.append(length)
        if not reached:
            problems.append(f"chain {index} does not reach scan_out[{index}]")
        if last is not None and last.getName() in first_stages:
            problems.append(f"chain {index} ends on the first stage of {members[last.getName()]}")
    for name in first_stages:
        pins, ports = loads_through_repeaters(flops[name].findITerm("Q").getNet())
        for iterm in pins:
            load = iterm.getInst().getName()
            if members.get(load) != members[name]:
                problems.append(f"the first stage {name} also feeds {load}")
        if ports:
            problems.append(f"the first stage {name} drives a port")
    unchained = [name for name in flops if name not in chained]
    if unchained:
        problems.append(f"{len(unchained)} scan flops are in no chain, {unchained[0]} among them")
    if lengths and min(lengths) and max(lengths) > 1.1 * min(lengths) + 1:
        problems.append(f"chains from {min(lengths)} to {max(lengths)} flops")
    print(f"    chains of {', '.join(str(length) for length in lengths)} flops")
    report.check("scan: chains, ends and synchronizers", problems)


def overlaps(box, area):
    return box.xMin() < area.xMax() and area.xMin() < box.xMax() and box.yMin() < area.yMax() and area.yMin() < box.yMax()


def supply_straps(block, layers):
    """(net, layer, box) of every supply stripe on the given layers."""
    straps = []
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for wire in net.getSWires():
            for shape in wire.getWires():
                if not shape.isVia() and shape.getTechLayer().getName() in layers:
                    straps.append((net.getName(), shape.getTechLayer().getName(), shape))
    return straps


def check_top_grid(block, report):
    partitions = [inst for inst in block.getInsts() if inst.getMaster().getName() == "vdec_core"]
    rows = block.getRows()
    if len(partitions) != 1 or not rows:
        report.check("top grid: straps of each region", [f"{len(partitions)} instances of vdec_core, {len(rows)} rows"])
        return None, None
    partition = partitions[0].getBBox()
    strip = odb.Rect(min(row.getBBox().xMin() for row in rows), min(row.getBBox().yMin() for row in rows),
                     max(row.getBBox().xMax() for row in rows), max(row.getBBox().yMax() for row in rows))
    print(f"    strip {microns(block, strip.yMin()):.2f} to {microns(block, strip.yMax()):.2f} um, "
          f"u_core {microns(block, partition.yMin()):.2f} to {microns(block, partition.yMax()):.2f} um")

    problems = []
    straps = supply_straps(block, set(STRIP_LAYERS + PARTITION_LAYERS))
    for region, area, nets, layers in (("the strip", strip, STRIP_NETS, STRIP_LAYERS),
                                       ("u_core", partition, PARTITION_NETS, PARTITION_LAYERS)):
        counts = []
        for layer in STRIP_LAYERS:
            tracks = {}
            for net, strap_layer, shape in straps:
                if strap_layer == layer and overlaps(shape, area):
                    upright = shape.yMax() - shape.yMin() > shape.xMax() - shape.xMin()
                    track = (shape.xMin(), shape.xMax()) if upright else (shape.yMin(), shape.yMax())
                    tracks.setdefault(net, set()).add(track)
            found = {net: len(places) for net, places in tracks.items()}
            for net in sorted(set(found) - nets):
                problems.append(f"{found[net]} {net} straps on {layer} over {region}")
            if layer in layers:
                for net in sorted(nets - set(found)):
                    problems.append(f"no {net} strap on {layer} over {region}")
            counts.append(f"{layer} " + ", ".join(f"{net} {count}" for net, count in sorted(found.items())))
        print(f"    straps over {region}: " + "; ".join(counts))

    # VSS is one net only if every strip strap on TopMetal1 reaches one over u_core
    columns = {}
    for net, layer, shape in straps:
        if net == "VSS" and layer == "TopMetal1":
            columns.setdefault((shape.xMin(), shape.xMax()), []).append((shape.yMin(), shape.yMax()))
    joined = 0
    for (low, high), spans in sorted(columns.items()):
        spans.sort()
        reach = None
        for bottom, top in spans:
            if reach is None or bottom > reach[1]:
                reach = [bottom, top]
            else:
                reach[1] = max(reach[1], top)
            if reach[0] < partition.yMax() and reach[1] > strip.yMin():
                joined += 1
                break
    strip_columns = [key for key, spans in columns.items() if any(top > strip.yMin() for _, top in spans)]
    if not strip_columns or joined != len(strip_columns):
        problems.append(f"{joined} of {len(strip_columns)} VSS straps on TopMetal1 over the strip reach u_core's")
    print(f"    VSS: {joined} of {len(strip_columns)} TopMetal1 straps of the strip joined to u_core's")
    report.check("top grid: straps of each region", problems)
    return strip, partition


def check_taps(block, strip, partition, taps, report):
    problems = []
    unit = block.getDbUnitsPerMicron()
    counts = {}
    for net, points in sorted(taps.items()):
        bterm = block.findBTerm(net)
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()] if bterm else []
        for layer, x, y in points:
            x, y = round(x * unit), round(y * unit)
            if not any(box.getTechLayer().getName() == layer and box.xMin() <= x <= box.xMax()
                       and box.yMin() <= y <= box.yMax() for box in boxes):
                problems.append(f"tap of {net} at ({x / unit}, {y / unit}) lies on no {layer} pin of {net}")
            region = "strip" if strip.yMin() <= y <= strip.yMax() else "partition" if partition.yMin() <= y <= partition.yMax() else "gap"
            counts[(net, region)] = counts.get((net, region), 0) + 1
    if counts != TAP_COUNTS:
        problems.append(f"taps {sorted(counts.items())}, planned {sorted(TAP_COUNTS.items())}")
    report.check("top grid: each tap on a pin of its net", problems)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--config", action="append")
    parser.add_argument("--taps", help="the top's sign-off configuration: check the top's grid and taps")
    parser.add_argument("--pending", help="the open items, whose floorplan-* rows are reported and not counted")
    arguments = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.odb)
    block = database.getChip().getBlock()
    pending = []
    if arguments.pending:
        with open(arguments.pending) as handle:
            pending = [line.split()[0] for line in handle if line.startswith("floorplan-")]
    report = Report(pending)

    if arguments.taps:
        with open(arguments.taps, "rb") as handle:
            taps = tomllib.load(handle).get("power", {}).get("sources", {})
        strip, partition = check_top_grid(block, report)
        if strip is not None:
            check_taps(block, strip, partition, taps, report)
        print(f"{report.passed} passed, {report.failed} failed")
        sys.exit(1 if report.failed else 0)

    if not arguments.netlist or not arguments.config:
        parser.error("the partition's checks need --netlist and --config")
    settings = read_settings(arguments.config)
    placed_rows = check_macros(block, report)
    check_rows_and_channels(block, placed_rows, report)
    check_utilization(block, report)
    check_pins(block, report)
    check_layers(block, settings, report)
    check_scan(block, settings, sync_instances(arguments.netlist), report)

    print(f"{report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


main()
