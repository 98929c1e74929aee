#!/usr/bin/env python3
import argparse
import difflib
import re
import sys
from pathlib import Path

# Pins closer than this along an edge belong to one group, um
GAP = 1.0
EDGES = ("west", "north", "east", "south")
SIGNAL_USES = {"SIGNAL", "CLOCK", "ANALOG", "RESET", "TIEOFF", "SCAN"}
SUPPLY_USES = {"POWER", "GROUND"}
SKIPPED_MACRO_STATEMENTS = {"CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "SOURCE", "EEQ", "PROPERTY", "DENSITY"}
SKIPPED_PIN_STATEMENTS = {"SHAPE", "PROPERTY", "MUSTJOIN", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY",
                          "GROUNDSENSITIVITY"}


class LefError(Exception):
    pass


# LEF READER
# Only the macro's size and its pins are read. A statement inside a pin that this script does not know stops
# it, so that no pin shape is left out of the map unseen.
def statements(text):
    words = re.sub(r"#.*", "", text).split()
    blocks = []
    statement = []
    index = 0
    while index < len(words):
        word = words[index]
        index += 1
        if statement:
            statement.append(word)
            if word == ";":
                yield statement
                statement = []
        elif word in {"PORT", "OBS"}:
            blocks.append(word)
            yield [word]
        elif word in {"MACRO", "PIN"}:
            if index >= len(words):
                raise LefError(f"{word} without a name")
            blocks.append(words[index])
            yield [word, words[index]]
            index += 1
        elif word in {"UNITS", "PROPERTYDEFINITIONS"}:
            blocks.append(word)
            yield [word]
        elif word == "END":
            block = blocks.pop() if blocks else "LIBRARY"
            if block in {"PORT", "OBS"}:
                yield ["END"]
                continue
            if index >= len(words) or words[index] != block:
                raise LefError(f"END {words[index] if index < len(words) else ''} where END {block} was due")
            yield ["END", block]
            index += 1
        elif word == ";":
            raise LefError("a ';' without a statement")
        else:
            statement.append(word)
    if statement or blocks:
        raise LefError(f"the LEF ends inside {' '.join(statement[:6]) or blocks[-1]}")


def read_lef(path, macro_name):
    macro = None
    pins = {}
    pin = None
    layer = None
    in_port = False
    in_obs = False
    for statement in statements(Path(path).read_text()):
        keyword = statement[0]
        if keyword == "MACRO":
            if macro is None and macro_name in {None, statement[1]}:
                macro = {"name": statement[1], "size": None}
            continue
        if macro is None:
            continue
        if keyword == "END" and statement[1:] == [macro["name"]]:
            break
        if in_obs:
            in_obs = statement != ["END"]
        elif keyword == "OBS":
            in_obs = True
        elif keyword == "PIN":
            pin = {"name": statement[1], "direction": None, "use": "SIGNAL", "shapes": []}
            pins[pin["name"]] = pin
        elif pin is None and keyword == "SIZE" and len(statement) == 5 and statement[2] == "BY":
            macro["size"] = (float(statement[1]), float(statement[3]))
        elif pin is None and keyword in SKIPPED_MACRO_STATEMENTS:
            pass
        elif pin is None:
            raise LefError(f"macro statement not understood: {' '.join(statement[:8])}")
        elif keyword == "PORT":
            in_port = True
            layer = None
        elif statement == ["END"]:
            in_port = False
        elif keyword == "END":
            pin = None
        elif in_port and keyword == "LAYER":
            layer = statement[1]
        elif in_port and keyword == "RECT":
            values = [float(value) for value in statement[1:-1] if value != "MASK"]
            if len(values) != 4 or layer is None:
                raise LefError(f"pin {pin['name']}: RECT not understood: {' '.join(statement)}")
            pin["shapes"].append((layer, values))
        elif in_port and pin["use"] in SUPPLY_USES:
            pass
        elif keyword == "DIRECTION":
            pin["direction"] = statement[1]
        elif keyword == "USE":
            pin["use"] = statement[1]
        elif not in_port and (keyword in SKIPPED_PIN_STATEMENTS or keyword.startswith("ANTENNA")):
            pass
        else:
            raise LefError(f"pin {pin['name']}: statement not understood: {' '.join(statement[:8])}")
    if macro is None:
        raise LefError(f"no macro {macro_name}" if macro_name else "no MACRO")
    if macro["size"] is None:
        raise LefError(f"macro {macro['name']} has no SIZE")
    return macro, pins


# EDGES
def place(pin, width, height, faults):
    places = set()
    for layer, (x0, y0, x1, y1) in pin["shapes"]:
        touches = [edge for edge, hit in (("west", x0 <= 0), ("east", x1 >= width), ("south", y0 <= 0),
                                          ("north", y1 >= height)) if hit]
        if len(touches) != 1:
            faults.append(f"{pin['name']}: shape on {layer} at ({x0}, {y0}) touches {len(touches)} edges")
            continue
        edge = touches[0]
        along = (y0 + y1) / 2 if edge in {"west", "east"} else (x0 + x1) / 2
        places.add((edge, round(along, 4), layer))
    if not places:
        faults.append(f"{pin['name']}: no shape on the outline")
        return None
    if len(places) > 1:
        faults.append(f"{pin['name']}: more than one place ({', '.join(f'{e} {a} {l}' for e, a, l in sorted(places))})")
        return None
    return places.pop()


def split_bit(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


# Consecutive bits of one bus, in the order along the edge, make one run
def port_runs(names):
    runs = []
    for name in names:
        base, bit = split_bit(name)
        if runs and bit is not None and runs[-1][0] == base and runs[-1][1] is not None:
            first, last = runs[-1][1:]
            direction = (last > first) - (last < first)
            if abs(bit - last) == 1 and direction in {0, bit - last}:
                runs[-1][2] = bit
                continue
        runs.append([base, bit, bit])
    return [base if first is None else f"{base}[{first}]" if first == last else f"{base}[{first}:{last}]"
            for base, first, last in runs]


def groups(placed):
    result = []
    for edge in EDGES:
        pins = sorted((along, name, layer) for name, (pin_edge, along, layer) in placed.items() if pin_edge == edge)
        current = []
        for pin in pins:
            if current and pin[0] - current[-1][0] > GAP:
                result.append((edge, current))
                current = []
            current.append(pin)
        if current:
            result.append((edge, current))
    return result


def pitch_text(pins):
    steps = sorted({round(b[0] - a[0], 3) for a, b in zip(pins, pins[1:])})
    if not steps:
        return "-"
    return f"{steps[0]:.3f}" if len(steps) == 1 else f"{steps[0]:.3f} to {steps[-1]:.3f}"


# TABLE
def table(macro, placed):
    width, height = macro["size"]
    lines = [
        f".. list-table:: {macro['name']}, {width:g} x {height:g} um",
        "   :header-rows: 1",
        "   :widths: 9 51 7 8 9 8 8",
        "",
        "   * - edge",
        "     - ports, in order",
        "     - pins",
        "     - layer",
        "     - pitch (um)",
        "     - from (um)",
        "     - to (um)",
    ]
    for edge, pins in groups(placed):
        layers = ", ".join(sorted({layer for _, _, layer in pins}))
        names = ", ".join(f"``{run}``" for run in port_runs([name for _, name, _ in pins]))
        lines += [
            f"   * - {edge}",
            f"     - {names}",
            f"     - {len(pins)}",
            f"     - {layers}",
            f"     - {pitch_text(pins)}",
            f"     - {pins[0][0]:.2f}",
            f"     - {pins[-1][0]:.2f}",
        ]
    return "\n".join(lines) + "\n"


# NETLIST PORTS
def netlist_ports(path, top):
    text = re.sub(r"//.*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    module = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(top), text, re.S)
    if not module:
        raise LefError(f"{path}: no module {top}")
    ports = {}
    for direction, msb, lsb, names in re.findall(r"\b(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);",
                                                 module.group(1)):
        for name in (n.strip() for n in names.split(",")):
            if msb:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports[f"{name}[{bit}]"] = direction.upper()
            else:
                ports[name] = direction.upper()
    if not ports:
        raise LefError(f"{path}: module {top} declares no ports")
    return ports


def listed(names, limit=6):
    names = sorted(names)
    more = f" and {len(names) - limit} more" if len(names) > limit else ""
    return ", ".join(names[:limit]) + more


# The document's copy starts at the table's first line and runs to the next line that is neither blank nor
# indented
def doc_excerpt(text, first_line):
    lines = text.splitlines()
    for start, line in enumerate(lines):
        if line == first_line:
            end = start + 1
            while end < len(lines) and (not lines[end].strip() or lines[end].startswith(" ")):
                end += 1
            while end > start and not lines[end - 1].strip():
                end -= 1
            return "\n".join(lines[start:end]) + "\n"
    return None


def main():
    parser = argparse.ArgumentParser(description="Pin map of a block's LEF abstract as a reStructuredText table.")
    parser.add_argument("lef")
    parser.add_argument("--macro", help="macro to map (default: the first in the LEF)")
    parser.add_argument("--netlist", help="Verilog netlist whose top ports the LEF's signal pins must equal")
    parser.add_argument("--top", default="lnk_port", help="module of the netlist (default: lnk_port)")
    parser.add_argument("--check", metavar="DOC", help="document whose pin table must equal the one made here")
    args = parser.parse_args()

    checks = []

    def judge(name, faults, detail):
        checks.append(not faults)
        if faults:
            for fault in faults[:20]:
                print(f"  FAIL  {name:<10} {fault}", file=sys.stderr)
            if len(faults) > 20:
                print(f"  FAIL  {name:<10} and {len(faults) - 20} more", file=sys.stderr)
        else:
            print(f"  ok    {name:<10} {detail}", file=sys.stderr)

    try:
        macro, pins = read_lef(args.lef, args.macro)
    except (LefError, OSError, ValueError, IndexError) as error:
        print(f"  FAIL  lef        {args.lef}: {error}", file=sys.stderr)
        print("pin_map: FAIL", file=sys.stderr)
        return 1
    width, height = macro["size"]
    print(f"pin_map: {args.lef}, macro {macro['name']}, {width:g} x {height:g} um", file=sys.stderr)

    # Every signal pin on exactly one edge
    faults = []
    placed = {}
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in SUPPLY_USES}
    for name, pin in signals.items():
        if pin["use"] not in SIGNAL_USES:
            faults.append(f"{name}: USE {pin['use']} not understood")
        if pin["direction"] is None:
            faults.append(f"{name}: no DIRECTION")
        where = place(pin, width, height, faults)
        if where:
            placed[name] = where
    if not signals:
        faults.append("no signal pins")
    counts = {edge: sum(1 for where in placed.values() if where[0] == edge) for edge in EDGES}
    judge("edges", faults, ", ".join(f"{edge} {count}" for edge, count in counts.items()))

    # Pins that share a place
    seen = {}
    faults = []
    for name, (edge, along, layer) in placed.items():
        if (edge, along, layer) in seen:
            faults.append(f"{name} and {seen[edge, along, layer]} at {edge} {along} on {layer}")
        seen[edge, along, layer] = name
    judge("overlaps", faults, f"{len(placed)} pins at distinct places")

    supplies = {name: sorted({layer for layer, _ in pin["shapes"]}) for name, pin in pins.items()
                if pin["use"] in SUPPLY_USES}
    judge("supplies", [] if supplies else ["no POWER or GROUND pin"],
          ", ".join(f"{name} on {' '.join(layers)}" for name, layers in sorted(supplies.items())))

    if args.netlist:
        try:
            ports = netlist_ports(args.netlist, args.top)
            faults = []
        except (LefError, OSError) as error:
            ports = {}
            faults = [str(error)]
        if ports:
            missing = set(ports) - set(signals)
            extra = set(signals) - set(ports)
            mismatched = [f"{name} is {signals[name]['direction']} in the LEF, {ports[name]} in the netlist"
                      for name in set(ports) & set(signals) if signals[name]["direction"] != ports[name]]
            if missing:
                faults.append(f"{len(missing)} ports have no pin: {listed(missing)}")
            if extra:
                faults.append(f"{len(extra)} pins are no port of {args.top}: {listed(extra)}")
            faults += sorted(mismatched)
        judge("netlist", faults, f"{len(ports)} ports of {args.top} in {args.netlist}, each a pin of the same direction")

    text = table(macro, placed)

    if args.check:
        try:
            document = Path(args.check).read_text()
        except OSError as error:
            document = None
            faults = [str(error)]
        if document is not None:
            excerpt = doc_excerpt(document, text.splitlines()[0])
            if excerpt is None:
                faults = [f"no table that starts with '{text.splitlines()[0]}' in {args.check}"]
            elif excerpt != text:
                diff = difflib.unified_diff(excerpt.splitlines(), text.splitlines(), args.check, args.lef, lineterm="", n=1)
                faults = [f"the table in {args.check} differs from the LEF's"] + [line for line in list(diff)[2:]]
            else:
                faults = []
        judge("document", faults, f"the table in {args.check} equals the LEF's")

    sys.stdout.write(text)

    verdict = "PASS" if all(checks) else "FAIL"
    print(f"pin_map: {verdict} ({len(checks)} checks)", file=sys.stderr)
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
