#!/usr/bin/env python3
"""Spare cells of a routed DEF by region of the floorplan, as a reStructuredText table."""
import argparse
import collections
import re
import sys

# REGIONS
# The south field ends at the top of the retransmit SRAMs, the north band starts at the bottom of the receive
# buffer and dedup SRAMs, and the spine lies between them.
SOUTH = ("fakeram_256x128", "fakeram7_256x32")
NORTH = ("fakeram_256x64", "fakeram7_64x256")
KINDS = {"tie_hi": "tie high", "tie_lo": "tie low", "inv": "inverter", "buf": "buffer", "nand": "NAND2",
         "nor": "NOR2", "mux": "AO22", "flop": "scan flop"}


def read_def(path):
    units = None
    spares = []
    macros = []
    in_components = False
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = component.match(line)
            if not match:
                continue
            name, master, x, y = match.groups()
            if name.startswith("spare"):
                spares.append((name, master, int(x) / units, int(y) / units))
            elif master in SOUTH + NORTH:
                macros.append((master, int(y) / units))
    if units is None or not in_components:
        raise SystemExit(f"{path}: no UNITS or COMPONENTS section")
    return spares, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="LEF files, for the macros' heights")
    args = parser.parse_args()

    heights = {}
    for lef in args.lef:
        macro = None
        for line in open(lef):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                heights[macro] = float(words[3])
    spares, macros = read_def(args.def_file)
    if not spares:
        raise SystemExit(f"{args.def_file}: no spare cells")
    missing = {master for master, _ in macros if master not in heights}
    if missing:
        raise SystemExit(f"no LEF size for {', '.join(sorted(missing))}")
    field_top = max(y + heights[master] for master, y in macros if master in SOUTH)
    band_bottom = min(y for master, y in macros if master in NORTH)

    regions = collections.OrderedDict((name, collections.Counter()) for name in ("north band", "spine", "south field"))
    clusters = collections.defaultdict(set)
    for name, master, x, y in spares:
        # Repair gives every tied input a tie cell of its own, named after the input's cell.
        match = re.match(r"(spare\d+)_([a-z_]+?)\d*(_\d+)?$", name)
        if not match or match.group(2) not in KINDS:
            raise SystemExit(f"spare cell {name} ({master}) has no known kind")
        kind = KINDS[match.group(2)]
        if master.startswith("TIELO"):
            kind = KINDS["tie_lo"]
        elif master.startswith("TIEHI"):
            kind = KINDS["tie_hi"]
        region = "south field" if y < field_top else "north band" if y >= band_bottom else "spine"
        regions[region][kind] += 1
        clusters[region].add(match.group(1))

    kinds = list(dict.fromkeys(KINDS.values()))
    print(".. list-table:: Spare cells by region")
    print("   :header-rows: 1")
    print()
    print("   * - region")
    print("     - clusters")
    for kind in kinds:
        print(f"     - {kind}")
    print("     - cells")
    total = collections.Counter()
    for region, counts in regions.items():
        print(f"   * - {region}")
        print(f"     - {len(clusters[region])}")
        for kind in kinds:
            print(f"     - {counts[kind]}")
        print(f"     - {sum(counts.values())}")
        total.update(counts)
    print("   * - all")
    print(f"     - {sum(len(names) for names in clusters.values())}")
    for kind in kinds:
        print(f"     - {total[kind]}")
    print(f"     - {sum(total.values())}")
    print(f"south field below y = {field_top:.2f} um, north band from y = {band_bottom:.2f} um", file=sys.stderr)


if __name__ == "__main__":
    main()
