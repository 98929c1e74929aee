#!/usr/bin/env python3
import re
import sys

PITCH = 50.0
# Each net has a bump every 50 um in x and y, and the other net's bumps sit 25 um off in both. A bump is
# moved sideways onto the centre of the nearest M9 strap of its net.
NETS = {"VDD": 25.0, "VSS": 50.0}  # first bump in x and y, um


def m9_straps(def_path):
    straps = {net: [] for net in NETS}
    net = None
    in_special = False
    units = 1000.0
    for line in open(def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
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
    return straps


def main(def_path):
    straps = m9_straps(def_path)
    top = max(y1 for wires in straps.values() for _, _, y1 in wires)
    right = max(x for wires in straps.values() for x, _, _ in wires)
    print("[power]")
    for net, first in NETS.items():
        points = []
        y = first
        while y < top:
            x = first
            while x < right + PITCH / 2:
                strap = min(straps[net], key=lambda s: abs(s[0] - x))
                if strap[1] <= y <= strap[2]:
                    points.append(f'["M9", {strap[0]:.3f}, {y:.1f}]')
                x += PITCH
            y += PITCH
        rows = [", ".join(points[i:i + 4]) for i in range(0, len(points), 4)]
        print(f"sources.{net} = [\n  " + ",\n  ".join(rows) + ",\n]")


if __name__ == "__main__":
    main(sys.argv[1])
