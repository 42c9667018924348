import argparse
import csv
import re
import struct
import zlib

import odb

# 3x5 glyphs, one string of 15 pixels each, read row by row
GLYPHS = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001001001001",
    "8": "111101111101111", "9": "111101111001111", "A": "010101111101101", "B": "110101110101110",
    "C": "111100100100111", "D": "110101101101110", "E": "111100110100111", "F": "111100110100100",
    "N": "101111111111101", "R": "110101110101101", "S": "111100111001111", "T": "111010010010010",
    "M": "101111111101101", "O": "111101101101111", "X": "101101010101101", "U": "101101101101111", "V": "101101101101010", "%": "101001010100101", " ": "000000000000000",
}


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(b"\xff" * (width * height * 3))

    def rect(self, x_low, y_low, x_high, y_high, color, fill=True):
        x_low, x_high = max(0, int(x_low)), min(self.width - 1, int(x_high))
        y_low, y_high = max(0, int(y_low)), min(self.height - 1, int(y_high))
        for y in range(y_low, y_high + 1):
            for x in range(x_low, x_high + 1):
                if fill or x in (x_low, x_high) or y in (y_low, y_high):
                    offset = 3 * (y * self.width + x)
                    self.pixels[offset:offset + 3] = bytes(color)

    def text(self, x, y, words, color, scale=2):
        for index, character in enumerate(words.upper()):
            glyph = GLYPHS.get(character, GLYPHS[" "])
            for bit, value in enumerate(glyph):
                if value == "1":
                    column, row = bit % 3, bit // 3
                    left = x + (4 * index + column) * scale
                    top = y + row * scale
                    self.rect(left, top, left + scale - 1, top + scale - 1, color)

    def save(self, path):
        rows = b"".join(b"\x00" + bytes(self.pixels[3 * self.width * y:3 * self.width * (y + 1)])
                        for y in range(self.height))

        def chunk(tag, data):
            return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
            handle.write(chunk(b"IEND", b""))


# routing usage in percent: upper bound of each band and its colour
HEAT_BANDS = [(50, (225, 240, 225)), (70, (170, 215, 120)), (85, (250, 220, 80)),
              (100, (245, 140, 40)), (float("inf"), (180, 0, 0))]


# units of the partition, by the first part of the instance name; other
# cells are grey
UNIT_COLORS = {
    "u_mvp": (220, 40, 40), "u_interp": (40, 70, 220), "u_dbf": (30, 160, 30), "u_tmgr": (230, 170, 0),
    "u_ofmt": (160, 0, 160), "u_mbrx": (0, 170, 170), "u_mbist": (0, 0, 0),
}


def heat_color(value):
    return next(color for bound, color in HEAT_BANDS if value <= bound)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--heatmap")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--partition", help="database of a hardened block, drawn inside its instance")
    parser.add_argument("--units", action="store_true", help="colour the cells by the unit that holds them")
    parser.add_argument("--diodes", action="store_true", help="mark each antenna diode in red over the cells")
    arguments = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.odb)
    block = database.getChip().getBlock()
    die = block.getDieArea()
    unit = block.getDbUnitsPerMicron()
    scale = arguments.width / die.dx()
    height = int(die.dy() * scale) + 1
    canvas = Canvas(arguments.width, height)

    def x_of(value):
        return (value - die.xMin()) * scale

    def y_of(value):
        return height - 1 - (value - die.yMin()) * scale

    def box(shape, color, fill=True, dx=0, dy=0):
        canvas.rect(x_of(shape.xMin() + dx), y_of(shape.yMax() + dy), x_of(shape.xMax() + dx), y_of(shape.yMin() + dy),
                    color, fill)

    diodes = []

    def cells(cell_block, dx=0, dy=0):
        for inst in cell_block.getInsts():
            master = inst.getMaster()
            if master.isBlock() or not inst.isPlaced():
                continue
            if arguments.diodes and master.getName() == "sg13g2_antennanp":
                bounds = inst.getBBox()
                diodes.append((x_of((bounds.xMin() + bounds.xMax()) / 2 + dx), y_of((bounds.yMin() + bounds.yMax()) / 2 + dy)))
            if arguments.units:
                color = UNIT_COLORS.get(inst.getName().split("/")[0], (190, 190, 190))
            else:
                color = (30, 90, 200) if master.isSequential() else (120, 170, 230)
                if re.match(r"sg13g2_(buf|inv|dlygate)", master.getName()):
                    color = (60, 160, 60)
            box(inst.getBBox(), color, dx=dx, dy=dy)

    def macros(macro_block, dx=0, dy=0):
        for inst in macro_block.getInsts():
            if not inst.getMaster().isBlock():
                continue
            bounds = inst.getBBox()
            box(bounds, (200, 200, 200), dx=dx, dy=dy)
            box(bounds, (60, 60, 60), fill=False, dx=dx, dy=dy)
            parts = [part for part in inst.getName().split("/") if re.fullmatch(r"u_[a-z]+\d*", part)]
            words = parts[-1][2:] if parts else ""
            canvas.text(x_of(bounds.xMin() + dx) + 6, y_of(bounds.yMax() + dy) + 6, f"{words} {inst.getOrient()}", (0, 0, 0))

    # the partition's own cells and macros in place of its outline, for an
    # instance placed without rotation
    inner = None
    if arguments.partition:
        inner_database = odb.dbDatabase.create()
        odb.read_db(inner_database, arguments.partition)
        inner = inner_database.getChip().getBlock()
        holders = [inst for inst in block.getInsts() if inst.getMaster().getName() == inner.getName()]
        if len(holders) != 1 or holders[0].getOrient() != "R0":
            raise SystemExit(f"layout_png: no single unrotated instance of {inner.getName()}")
        holder = holders[0]
        inner_x, inner_y = holder.getLocation()

    if arguments.heatmap:
        with open(arguments.heatmap) as handle:
            for row in csv.DictReader(handle):
                value = float(row["value (%)"])
                if value <= 0:
                    continue
                corners = [float(row[key]) * unit for key in ("x0", "y0", "x1", "y1")]
                canvas.rect(x_of(corners[0]), y_of(corners[3]), x_of(corners[2]), y_of(corners[1]), heat_color(value))
    else:
        for blockage in block.getBlockages():
            box(blockage.getBBox(), (255, 220, 220))
        cells(block)
        if inner:
            cells(inner, inner_x, inner_y)

    core = block.getCoreArea()
    box(core, (0, 0, 0), fill=False)
    for x, y in diodes:
        canvas.rect(x - 1, y - 1, x + 1, y + 1, (220, 0, 0))
    if inner:
        macros(inner, inner_x, inner_y)
        box(holder.getBBox(), (0, 0, 0), fill=False)
    else:
        macros(block)
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                centre_x = x_of((shape.xMin() + shape.xMax()) / 2)
                centre_y = y_of((shape.yMin() + shape.yMax()) / 2)
                canvas.rect(centre_x - 1, centre_y - 1, centre_x + 1, centre_y + 1, (200, 0, 0))
    if arguments.heatmap:
        x = 8
        for bound, color in HEAT_BANDS:
            canvas.rect(x, height - 16, x + 12, height - 6, color)
            canvas.rect(x, height - 16, x + 12, height - 6, (0, 0, 0), fill=False)
            label = "OVER 100%" if bound == float("inf") else f"{bound}%"
            canvas.text(x + 16, height - 16, label, (0, 0, 0))
            x += 16 + 8 * len(label) + 14
    canvas.save(arguments.out)


main()
