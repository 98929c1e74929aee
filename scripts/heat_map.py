#!/usr/bin/env python3
import argparse
import csv
import math
import re
import struct
import sys
import zlib
from pathlib import Path

# COLOURS
BACKGROUND = (255, 255, 255)
EMPTY = (242, 242, 242)
MACRO_FILL = (176, 176, 176)
MACRO_FRAME = (72, 72, 72)
OUTLINE = (0, 0, 0)
RAMP = ((255, 240, 160), (254, 204, 92), (253, 141, 60), (240, 59, 32), (189, 0, 38), (110, 0, 20))

# LAYOUT OF THE PICTURE
MARGIN = 10
BAR_GAP = 12
BAR_HEIGHT = 14

ROTATED = {"E", "W", "FE", "FW"}
ORIENTATIONS = {"N", "S", "FN", "FS"} | ROTATED


class MapError(Exception):
    pass


# LEF SIZES
def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        found = 0
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
                found += 1
                macro = None
        if not found:
            raise MapError(f"{path}: no MACRO with a SIZE")
    return sizes


# DEF DIE AND MACROS
# The reader stops at END COMPONENTS because a routed DEF spends most of its size on the nets after it.
def read_layout(path, sizes):
    units = None
    die = None
    macros = []
    in_components = False
    statement = ""
    for line in open(path):
        if not in_components:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                points = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                if len(points) < 4 or len(points) % 2:
                    raise MapError(f"{path}: DIEAREA not understood: {line.strip()}")
                die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
            elif words[:1] == ["COMPONENTS"]:
                in_components = True
            continue

        if line.startswith("END COMPONENTS"):
            break
        statement += line
        if ";" not in line:
            continue
        words = statement.split()
        statement = ""
        if len(words) < 3 or words[2] not in sizes:
            continue
        match = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?[\d.]+)\s+(-?[\d.]+)\s*\)\s*(\w+)", " ".join(words))
        if not match:
            continue
        x, y, orientation = float(match.group(1)), float(match.group(2)), match.group(3)
        if orientation not in ORIENTATIONS:
            raise MapError(f"{path}: {words[1]} has orientation {orientation}")
        macros.append((words[1], words[2], x, y, orientation))

    if not in_components:
        raise MapError(f"{path}: no COMPONENTS section")
    if units is None or die is None:
        raise MapError(f"{path}: no UNITS or DIEAREA before the COMPONENTS section")
    if sizes and not macros:
        raise MapError(f"{path}: no placed component of {', '.join(sorted(sizes))}")

    die = tuple(value / units for value in die)
    boxes = []
    for name, master, x, y, orientation in macros:
        width, height = sizes[master]
        if orientation in ROTATED:
            width, height = height, width
        boxes.append((x / units, y / units, x / units + width, y / units + height))
    return die, boxes


# HEAT GRID
class Grid:
    def __init__(self, die, pixel):
        self.x0, self.y0, self.x1, self.y1 = die
        self.pixel = pixel
        self.columns = max(1, math.ceil((self.x1 - self.x0) / pixel - 1e-9))
        self.rows = max(1, math.ceil((self.y1 - self.y0) / pixel - 1e-9))
        self.values = [[0.0] * self.columns for _ in range(self.rows)]

    def index(self, x, y):
        column = min(max(int((x - self.x0) // self.pixel), 0), self.columns - 1)
        row = min(max(int((y - self.y0) // self.pixel), 0), self.rows - 1)
        return column, row

    # A box is shared out by overlap area, so the map sums to the report total at any pixel size
    def spread(self, box, amount):
        x0, y0, x1, y1 = box
        area = (x1 - x0) * (y1 - y0)
        if area <= 0:
            column, row = self.index((x0 + x1) / 2, (y0 + y1) / 2)
            self.values[row][column] += amount
            return
        first_column, first_row = self.index(x0, y0)
        last_column, last_row = self.index(x1 - 1e-9, y1 - 1e-9)
        for row in range(first_row, last_row + 1):
            bottom = self.y0 + row * self.pixel
            height = min(y1, bottom + self.pixel) - max(y0, bottom)
            for column in range(first_column, last_column + 1):
                left = self.x0 + column * self.pixel
                width = min(x1, left + self.pixel) - max(x0, left)
                if width > 0 and height > 0:
                    self.values[row][column] += amount * width * height / area

    def peak(self, x, y, value):
        column, row = self.index(x, y)
        if value > self.values[row][column]:
            self.values[row][column] = value

    def summary(self):
        largest = 0.0
        where = (0, 0)
        count = 0
        for row, line in enumerate(self.values):
            for column, value in enumerate(line):
                if value > 0:
                    count += 1
                if value > largest:
                    largest = value
                    where = (column, row)
        centre = (self.x0 + (where[0] + 0.5) * self.pixel, self.y0 + (where[1] + 0.5) * self.pixel)
        return largest, centre, count


# CONGESTION REPORT
# The router's congestion figure is used rather than usage minus capacity. The two differ where one layer
# overflows while the sum over layers still fits, and the report then lists usage at or below capacity.
def read_congestion(path, grid):
    entries = 0
    entry = None

    def finish(number):
        if entry is None:
            return 0
        if entry.get("box") is None or ("congestion" not in entry and "usage" not in entry):
            raise MapError(f"{path}:{number}: entry without a comment or bbox line")
        amount = entry["congestion"] if "congestion" in entry else entry["usage"] - entry["capacity"]
        grid.spread(entry["box"], max(amount, 0))
        return 1

    number = 0
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if text.startswith("violation type:"):
            entries += finish(number)
            entry = {"box": None}
        elif entry is not None and text.startswith("comment:"):
            for key, value in re.findall(r"(capacity|usage|congestion):(-?\d+)", text):
                entry[key] = int(value)
            if ("capacity" in entry) != ("usage" in entry):
                raise MapError(f"{path}:{number}: comment not understood: {text}")
        elif entry is not None and text.startswith("bbox"):
            values = re.findall(r"-?\d+(?:\.\d+)?", text)
            if len(values) < 4:
                raise MapError(f"{path}:{number}: bbox not understood: {text}")
            x0, y0, x1, y1 = (float(value) for value in values[:4])
            entry["box"] = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
    entries += finish(number)
    if not entries:
        raise MapError(f"{path}: no congestion entry")
    return entries


# VOLTAGE CSV
def read_voltage(path, supply, grid):
    points = 0
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = [field.strip() for field in next(reader, [])]
        try:
            x_field, y_field, v_field = (header.index(name) for name in ("X location", "Y location", "Voltage"))
        except ValueError:
            raise MapError(f"{path}: no X location, Y location and Voltage columns") from None
        for record in reader:
            if not record:
                continue
            try:
                x, y, voltage = float(record[x_field]), float(record[y_field]), float(record[v_field])
            except (IndexError, ValueError):
                raise MapError(f"{path}:{reader.line_num}: row not understood: {','.join(record)}") from None
            grid.peak(x, y, abs(voltage - supply) * 1000)
            points += 1
    if not points:
        raise MapError(f"{path}: no voltage entry")
    return points


# PICTURE
def ramp(fraction):
    fraction = min(max(fraction, 0.0), 1.0) * (len(RAMP) - 1)
    step = min(int(fraction), len(RAMP) - 2)
    part = fraction - step
    low, high = RAMP[step], RAMP[step + 1]
    return tuple(round(a + (b - a) * part) for a, b in zip(low, high))


class Picture:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.rows = [bytearray(BACKGROUND * width) for _ in range(height)]

    def fill(self, left, top, right, bottom, colour):
        left, right = max(left, 0), min(right, self.width)
        if right <= left:
            return
        span = bytes(colour) * (right - left)
        for row in range(max(top, 0), min(bottom, self.height)):
            self.rows[row][3 * left:3 * right] = span

    def frame(self, left, top, right, bottom, colour, thickness=1):
        self.fill(left, top, right, top + thickness, colour)
        self.fill(left, bottom - thickness, right, bottom, colour)
        self.fill(left, top, left + thickness, bottom, colour)
        self.fill(right - thickness, top, right, bottom, colour)

    def write(self, path):
        raw = b"".join(b"\x00" + bytes(row) for row in self.rows)

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                               + chunk(b"IEND", b""))


def draw(grid, boxes, top_value, scale, output):
    map_width = grid.columns * scale
    map_height = grid.rows * scale
    picture = Picture(map_width + 2 * MARGIN, map_height + 2 * MARGIN + BAR_GAP + BAR_HEIGHT)

    def to_column(x):
        return MARGIN + round((x - grid.x0) / grid.pixel * scale)

    def to_row(y):
        return MARGIN + map_height - round((y - grid.y0) / grid.pixel * scale)

    # Die and macros
    die = (to_column(grid.x0), to_row(grid.y1), to_column(grid.x1), to_row(grid.y0))
    picture.fill(*die, EMPTY)
    for x0, y0, x1, y1 in boxes:
        picture.fill(to_column(x0), to_row(y1), to_column(x1), to_row(y0), MACRO_FILL)
        picture.frame(to_column(x0), to_row(y1), to_column(x1), to_row(y0), MACRO_FRAME)

    # Heat
    for row, line in enumerate(grid.values):
        top = MARGIN + map_height - (row + 1) * scale
        for column, value in enumerate(line):
            if value > 0:
                left = MARGIN + column * scale
                picture.fill(left, top, left + scale, top + scale, ramp(value / top_value))

    # Outline
    left, top, right, bottom = die
    picture.frame(left - 1, top - 1, right + 1, bottom + 1, OUTLINE, 2)

    # Colour bar, zero at the left
    bar_top = MARGIN + map_height + BAR_GAP
    for offset in range(map_width):
        colour = EMPTY if offset == 0 else ramp((offset + 1) / map_width)
        picture.fill(MARGIN + offset, bar_top, MARGIN + offset + 1, bar_top + BAR_HEIGHT, colour)
    picture.frame(MARGIN - 1, bar_top - 1, MARGIN + map_width + 1, bar_top + BAR_HEIGHT + 1, OUTLINE)

    picture.write(output)


def main():
    parser = argparse.ArgumentParser(description="Draw a congestion or IR drop map of a layout as a PNG.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--congestion", metavar="RPT", help="global route congestion report")
    source.add_argument("--voltage", metavar="CSV", help="static IR voltage CSV")
    parser.add_argument("--supply", type=float, metavar="V", help="rail voltage for --voltage, V")
    parser.add_argument("--def", dest="layout", required=True, metavar="FILE")
    parser.add_argument("--lef", action="append", default=[], metavar="FILE", help="macro LEF, repeatable")
    parser.add_argument("--pixel", type=float, default=1.0, metavar="UM")
    parser.add_argument("--scale", type=int, default=3, metavar="N", help="picture pixels per map pixel")
    parser.add_argument("--max", type=float, dest="top", metavar="VALUE", help="value of the hottest colour")
    parser.add_argument("--output", required=True, metavar="PNG")
    arguments = parser.parse_args()
    if arguments.voltage and arguments.supply is None:
        parser.error("--voltage needs --supply")
    if arguments.pixel <= 0 or arguments.scale < 1 or (arguments.top is not None and arguments.top <= 0):
        parser.error("--pixel and --max must be positive and --scale at least 1")

    try:
        sizes = read_macro_sizes(arguments.lef)
        die, boxes = read_layout(arguments.layout, sizes)
        grid = Grid(die, arguments.pixel)
        if arguments.congestion:
            read_congestion(arguments.congestion, grid)
            label, unit = "overflow", ""
        else:
            read_voltage(arguments.voltage, arguments.supply, grid)
            label, unit = "drop", " mV"
        largest, (x, y), count = grid.summary()
        top_value = arguments.top if arguments.top is not None else largest or 1.0
        draw(grid, boxes, top_value, arguments.scale, arguments.output)
    except (MapError, OSError, UnicodeDecodeError, csv.Error) as error:
        sys.exit(f"heat_map: {error}")

    print(f"{label} max {largest:.2f}{unit} at ({x:.1f}, {y:.1f}) um, {count} non-zero pixels of "
          f"{arguments.pixel:g} um, colour scale 0 to {top_value:.2f}{unit}, {len(boxes)} macros")


if __name__ == "__main__":
    main()
