#!/usr/bin/env python3
import re
import sys

# BUMP ARRAY
# Each net has a bump every 50 um in x and y, and the other net's bumps sit 25 um off in both. The joint
# array is centred on the die, so both nets see the same gap at opposite edges.
PITCH = 50.0
NETS = {"VDD": 0.0, "VSS": 25.0}  # offset from the array origin in x and y, um

# A bump is a 16 um pad on M9. It touches every strap of its net whose centre lies under it, so the grid is
# fed at points 2 um apart along each of those straps, as far as the pad reaches and the strap runs.
PAD = 16.0
STEP = 2.0


def read_def(def_path):
    straps = {net: [] for net in NETS}
    die = None
    net = None
    in_special = False
    units = 1000.0
    for line in open(def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            values = [int(v) / units for v in re.findall(r"-?\d+", line)]
            die = (values[2] - values[0], values[3] - values[1])
        elif line.startswith("SPECIALNETS"):
            in_special = True
        elif line.startswith("END SPECIALNETS"):
            break
        elif in_special:
            start = re.match(r"\s*- (\S+)", line)
            if start:
                net = start.group(1)
            wire = re.search(r"(?:ROUTED|NEW) M9 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", line)
            if wire and net in straps:
                x, y0, y1 = (int(v) / units for v in wire.group(1, 2, 4))
                straps[net].append((x, min(y0, y1), max(y0, y1)))
    return die, straps


def array_origin(size):
    span = (size // (PITCH / 2)) * (PITCH / 2)
    return (size - span) / 2


def main(def_path):
    (width, height), straps = read_def(def_path)
    x_origin = array_origin(width)
    y_origin = array_origin(height)
    print("[power]")
    for net, offset in NETS.items():
        points = []
        y_bump = y_origin + offset
        while y_bump <= height:
            x_bump = x_origin + offset
            while x_bump <= width:
                for x, y0, y1 in sorted(straps[net]):
                    if abs(x - x_bump) > PAD / 2:
                        continue
                    for k in range(int(PAD / STEP) + 1):
                        y = y_bump - PAD / 2 + k * STEP
                        if y0 <= y <= y1:
                            points.append(f'["M9", {x:.3f}, {y:.2f}]')
                x_bump += PITCH
            y_bump += PITCH
        rows = [", ".join(points[i:i + 4]) for i in range(0, len(points), 4)]
        print(f"sources.{net} = [\n  " + ",\n  ".join(rows) + ",\n]")


if __name__ == "__main__":
    main(sys.argv[1])
