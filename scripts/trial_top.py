#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SUPPLY_USES = {"POWER", "GROUND"}
DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}


def read_pins(path, macro_name):
    """Pins of one macro in a LEF, as {name: [direction, use]}"""
    pins = {}
    macro = None
    pin = None
    for line in Path(path).read_text().splitlines():
        words = re.sub(r"#.*", "", line).split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif macro != macro_name:
            continue
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = ["INPUT", "SIGNAL"]
        elif pin and words[0] == "DIRECTION":
            pins[pin][0] = words[1]
        elif pin and words[0] == "USE":
            pins[pin][1] = words[1]
        elif words[0] == "END" and len(words) > 1:
            if words[1] == pin:
                pin = None
            elif words[1] == macro_name:
                macro = None
    if not pins:
        sys.exit(f"{path}: no macro {macro_name} with pins")
    return pins


# Bus bits become one vector port, which must have every bit from 0 to its width
def ports_of(pins):
    ports = {}
    for name, (direction, use) in sorted(pins.items()):
        if use in SUPPLY_USES:
            continue
        if direction not in DIRECTIONS:
            sys.exit(f"pin {name}: direction {direction} is not handled")
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        port = ports.setdefault(base, {"direction": DIRECTIONS[direction], "bits": []})
        if port["direction"] != DIRECTIONS[direction]:
            sys.exit(f"bus {base} mixes directions")
        if bit is not None:
            port["bits"].append(bit)
    for base, port in ports.items():
        bits = sorted(port["bits"])
        if bits and bits != list(range(len(bits))):
            sys.exit(f"bus {base} has gaps in its bits")
    return ports


def netlist(top, block, instance, ports):
    names = list(ports)
    lines = [f"module {top} ("]
    lines += [f"  {name}," for name in names[:-1]] + [f"  {names[-1]}", ");"]
    for name, port in ports.items():
        width = f"[{len(port['bits']) - 1}:0] " if port["bits"] else ""
        lines.append(f"  {port['direction']} {width}{name};")
    lines.append("")
    lines.append(f"  {block} {instance} (")
    connections = [f"    .{name}({name})" for name in names]
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write a top whose only cell is the block of a LEF")
    parser.add_argument("lef")
    parser.add_argument("--block", default="lnk_port")
    parser.add_argument("--top", default="lnk_trial_top")
    parser.add_argument("--instance", default="u_lnk_port")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    pins = read_pins(args.lef, args.block)
    ports = ports_of(pins)
    Path(args.output).write_text(netlist(args.top, args.block, args.instance, ports))
    signals = sum(max(1, len(port["bits"])) for port in ports.values())
    supplies = sorted(name for name, (_, use) in pins.items() if use in SUPPLY_USES)
    print(f"{args.output}: {len(ports)} ports, {signals} signal pins; supply pins left to the layout: {' '.join(supplies)}")


if __name__ == "__main__":
    main()
