#!/usr/bin/env python3
import argparse
import bisect
import gzip
import os
import re
import sys
from pathlib import Path

CORES = ("u_tx_core", "u_rx_core")
VTS = ("L", "R", "SL")
MACROS = ("fakeram_256x128", "fakeram7_256x32", "fakeram7_64x256", "fakeram_256x64")
NO_UNIT = "(unloaded)"


class CountError(Exception):
    pass


# LIBERTY
def default_libs():
    lib_dir = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    names = []
    for vt in VTS:
        names += [f"asap7sc7p5t_AO_{vt}VT_SS_nldm_211120.lib.gz",
                  f"asap7sc7p5t_INVBUF_{vt}VT_SS_nldm_220122.lib.gz",
                  f"asap7sc7p5t_OA_{vt}VT_SS_nldm_211120.lib.gz",
                  f"asap7sc7p5t_SEQ_{vt}VT_SS_nldm_220123.lib",
                  f"asap7sc7p5t_SIMPLE_{vt}VT_SS_nldm_211120.lib.gz"]
    names += [f"{macro}.lib" for macro in MACROS]
    return [str(lib_dir / name) for name in names]


LIBERTY_WORDS = re.compile(r"\b(cell|pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)"
                           r"|\b(area|direction|clock_gating_integrated_cell)\s*:\s*\"?([\w.]+)"
                           r"|\b(ff|latch|memory)\s*\(")


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                text = handle.read()
        except OSError as error:
            raise CountError(f"cannot read Liberty {path}: {error}")
        depth = 0
        position = 0
        cell = None
        cell_depth = 0
        pin = None
        pin_depth = 0
        for match in LIBERTY_WORDS.finditer(text):
            depth += text.count("{", position, match.start()) - text.count("}", position, match.start())
            position = match.start()
            if cell is not None and depth <= cell_depth:
                cell = None
            if pin is not None and depth <= pin_depth:
                pin = None
            group, name, attribute, value, kind = match.group(1, 2, 3, 4, 5)
            if group == "cell":
                cell = None
                if name in wanted:
                    cell = cells.setdefault(name, {"area": 0.0, "pins": {}, "kind": "logic"})
                    cell_depth = depth
            elif cell is None:
                continue
            elif group in ("pin", "bus") and depth == cell_depth + 1:
                pin = name
                pin_depth = depth
            elif attribute == "area" and depth == cell_depth + 1:
                cell["area"] = float(value)
            elif attribute == "direction" and pin is not None and depth == pin_depth + 1:
                cell["pins"][pin] = value
            elif attribute == "clock_gating_integrated_cell":
                cell["kind"] = "gate"
            elif kind == "memory":
                cell["kind"] = "macro"
            elif kind in ("ff", "latch") and cell["kind"] == "logic":
                cell["kind"] = "register"
    missing = sorted(set(wanted) - set(cells))
    if missing:
        raise CountError(f"{len(missing)} cell types not in the Liberty files, such as {missing[0]}")
    return cells


# NETLIST
TOKENS = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")


class Netlist:
    def __init__(self):
        self.ranges = {}
        self.inputs = []
        self.outputs = []
        self.instances = []   # (name, cell type, {pin: [net, ...]})
        self.aliases = {}


def bits_of(netlist, name):
    span = netlist.ranges.get(name)
    if span is None:
        return [name]
    high, low = span
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


class Parser:
    def __init__(self, text, path):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        self.items = TOKENS.findall(re.sub(r"//[^\n]*", " ", text))
        self.index = 0
        self.path = path

    def fail(self, message):
        near = " ".join(self.items[max(0, self.index - 3):self.index + 3])
        raise CountError(f"{self.path}: {message} (near '{near}')")

    def peek(self):
        if self.index >= len(self.items):
            self.fail("netlist ends before endmodule")
        return self.items[self.index]

    def expect(self, token):
        if self.peek() != token:
            self.fail(f"expected '{token}', found '{self.items[self.index]}'")
        self.index += 1

    def identifier(self):
        token = self.peek()
        if token[0] == "\\":
            token = token[1:]
        elif not (token[0].isalpha() or token[0] == "_"):
            self.fail(f"expected a name, found '{token}'")
        self.index += 1
        return token

    def number(self):
        token = self.peek()
        if not token.isdigit():
            self.fail(f"expected a number, found '{token}'")
        self.index += 1
        return int(token)

    def expression(self, netlist):
        token = self.peek()
        if token == "{":
            self.index += 1
            nets = self.expression(netlist)
            while self.peek() == ",":
                self.index += 1
                nets += self.expression(netlist)
            self.expect("}")
            return nets
        if token[0].isdigit():
            self.index += 1
            return ["'const"]
        name = self.identifier()
        if name not in netlist.ranges:
            self.fail(f"net {name} is not declared")
        if self.peek() != "[":
            return bits_of(netlist, name)
        self.index += 1
        high = self.number()
        low = high
        if self.peek() == ":":
            self.index += 1
            low = self.number()
        self.expect("]")
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def declaration(self, netlist, kind):
        span = None
        if self.peek() == "[":
            self.index += 1
            high = self.number()
            self.expect(":")
            low = self.number()
            self.expect("]")
            span = (high, low)
        while True:
            name = self.identifier()
            if kind in ("input", "output") or name not in netlist.ranges:
                netlist.ranges[name] = span
            if kind == "input":
                netlist.inputs.append(name)
            elif kind == "output":
                netlist.outputs.append(name)
            if self.peek() != ",":
                break
            self.index += 1
        self.expect(";")

    def instance(self, netlist, cell):
        name = self.identifier()
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            self.expect(".")
            pin = self.identifier()
            self.expect("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(netlist)
            self.expect(")")
            if self.peek() == ",":
                self.index += 1
        self.index += 1
        self.expect(";")
        netlist.instances.append((name, cell, pins))

    def parse(self):
        netlist = Netlist()
        self.expect("module")
        self.identifier()
        if self.peek() == "(":
            while self.peek() != ")":
                self.index += 1
            self.index += 1
        self.expect(";")
        while True:
            token = self.peek()
            if token == "endmodule":
                self.index += 1
                break
            if token in ("input", "output", "inout", "wire"):
                self.index += 1
                self.declaration(netlist, token)
            elif token == "assign":
                self.index += 1
                left = self.expression(netlist)
                self.expect("=")
                right = self.expression(netlist)
                self.expect(";")
                if len(left) != len(right):
                    self.fail("assign of unequal widths")
                netlist.aliases.update(zip(left, right))
            else:
                self.instance(netlist, self.identifier())
        if self.index != len(self.items):
            self.fail("text after endmodule; only one flat module is read")
        return netlist


def read_netlist(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CountError(f"cannot read netlist {path}: {error}")
    netlist = Parser(text, path).parse()
    if not netlist.instances:
        raise CountError(f"{path}: no cells")
    return netlist


# UNITS
def unit_of(name, fold, detail=None):
    path = name.split(".")[:-1]
    depth = 2 if path and path[0] in CORES else 1
    unit = ".".join(path[:depth]) or "(top)"
    if unit == detail:
        return re.sub(r"\[\d+\]", "[*]", name.split("$")[0])
    return re.sub(r"\[\d+\]", "[*]", unit) if fold else unit


# GRAPH
def count(netlist, library, fold, detail=None):
    def net_key(net):
        while net in netlist.aliases:
            net = netlist.aliases[net]
        return net

    names = []
    kinds = []
    areas = []
    inputs_of = []
    outputs_of = []
    for name, cell, pins in netlist.instances:
        info = library[cell]
        ins = []
        outs = []
        for pin, nets in pins.items():
            direction = info["pins"].get(pin)
            if direction is None:
                raise CountError(f"cell {name} ({cell}) has no pin {pin} in the Liberty files")
            nets = [net_key(net) for net in nets if net != "'const"]
            (outs if direction == "output" else ins).extend(nets)
        names.append(name)
        kinds.append(info["kind"])
        areas.append(info["area"])
        inputs_of.append(ins)
        outputs_of.append(outs)

    driver = {}
    for index, outs in enumerate(outputs_of):
        for net in outs:
            if net in driver:
                raise CountError(f"net {net} has two drivers, {names[driver[net]]} and {names[index]}")
            driver[net] = index
    port_in = {bit for port in netlist.inputs for bit in bits_of(netlist, port)}
    port_out = [bit for port in netlist.outputs for bit in bits_of(netlist, port)]
    undriven = {net for ins in inputs_of for net in ins if net not in driver and net not in port_in}
    undriven |= {net_key(bit) for bit in port_out if net_key(bit) not in driver and net_key(bit) not in port_in}
    if undriven:
        raise CountError(f"{len(undriven)} nets have no driver, such as {sorted(undriven)[0]}")

    sinks = {}
    for index, ins in enumerate(inputs_of):
        for net in set(ins):
            sinks.setdefault(net, []).append(index)

    unit = [None] * len(names)
    for index, name in enumerate(names):
        if kinds[index] != "logic" or "." in name:
            unit[index] = unit_of(name, fold, detail)

    # output ports go to the unit owning most registers in their fan-in cone
    port_unit = {}
    for bit in port_out:
        tally = {}
        seen = set()
        stack = [net_key(bit)]
        while stack:
            net = stack.pop()
            if net in seen or net not in driver:
                continue
            seen.add(net)
            source = driver[net]
            if kinds[source] == "logic" and unit[source] is None:
                stack.extend(inputs_of[source])
            else:
                tally[unit[source]] = tally.get(unit[source], 0) + 1
        port_unit[bit] = max(sorted(tally), key=tally.get) if tally else "(ports)"

    # endpoints numbered by unit, so that each unit is one run of bits
    endpoint_unit = []
    endpoint_of_instance = {}
    net_endpoints = {}
    for index in range(len(names)):
        if kinds[index] == "logic" and unit[index] is None:
            continue
        if kinds[index] == "macro":
            for net in inputs_of[index]:
                net_endpoints.setdefault(net, []).append(len(endpoint_unit))
                endpoint_unit.append(unit[index])
        else:
            endpoint_of_instance[index] = len(endpoint_unit)
            endpoint_unit.append(unit[index])
    for bit in port_out:
        net_endpoints.setdefault(net_key(bit), []).append(len(endpoint_unit))
        endpoint_unit.append(port_unit[bit])
    order = sorted(range(len(endpoint_unit)), key=lambda number: endpoint_unit[number])
    renumber = [0] * len(order)
    for position, number in enumerate(order):
        renumber[number] = position
    unit_names = sorted(set(endpoint_unit))
    unit_start = []
    for position, number in enumerate(order):
        if not unit_start or endpoint_unit[order[position - 1]] != endpoint_unit[number]:
            unit_start.append(position)
    unit_start.append(len(order))
    for index, number in list(endpoint_of_instance.items()):
        net_list = inputs_of[index]
        for net in set(net_list):
            net_endpoints.setdefault(net, []).append(number)
    direct = {net: sum(1 << renumber[number] for number in set(numbers)) for net, numbers in net_endpoints.items()}

    logic = [index for index in range(len(names)) if unit[index] is None]
    logic_sinks = {}
    pending = {}
    for index in logic:
        followers = set()
        for net in outputs_of[index]:
            followers.update(sink for sink in sinks.get(net, ()) if unit[sink] is None)
        logic_sinks[index] = followers
        pending[index] = len(followers)
    leaders = {}
    users = {}
    for index in logic:
        leaders[index] = {driver[net] for net in inputs_of[index] if net in driver and unit[driver[net]] is None}
        users[index] = len(leaders[index])

    # a logic cell goes to the unit owning most of the registers, gates, macro pins and ports that it feeds
    reach = {}
    ready = [index for index in logic if pending[index] == 0]
    done = 0
    while ready:
        index = ready.pop()
        done += 1
        bits = 0
        for net in outputs_of[index]:
            bits |= direct.get(net, 0)
        for follower in logic_sinks[index]:
            bits |= reach[follower]
            users[follower] -= 1
            if users[follower] == 0:
                del reach[follower]
        if bits:
            low = (bits & -bits).bit_length() - 1
            high = bits.bit_length() - 1
            best = None
            best_count = 0
            for position in range(bisect.bisect_right(unit_start, low) - 1, bisect.bisect_right(unit_start, high)):
                start = unit_start[position]
                width = unit_start[position + 1] - start
                hits = ((bits >> start) & ((1 << width) - 1)).bit_count()
                if hits > best_count:
                    best = unit_names[position]
                    best_count = hits
            unit[index] = best
        else:
            unit[index] = NO_UNIT
        if users[index]:
            reach[index] = bits
        for source in leaders[index]:
            pending[source] -= 1
            if pending[source] == 0:
                ready.append(source)
    if done != len(logic):
        raise CountError(f"{len(logic) - done} logic cells sit on combinational loops")

    # registers that reach no output port, loaded with a constant or their own value, or twins of another
    live = set()
    stack = [net_key(bit) for bit in port_out]
    while stack:
        net = stack.pop()
        source = driver.get(net)
        if source is not None and source not in live:
            live.add(source)
            stack.extend(inputs_of[source])
    tie = {net for index, outs in enumerate(outputs_of) for net in outs if netlist.instances[index][1].startswith("TIE")}
    dead = set()
    constant = set()
    twin = set()
    loads = {}
    for index in range(len(names)):
        if kinds[index] != "register":
            continue
        if index not in live:
            dead.add(index)
        pins = netlist.instances[index][2]
        true_out = {net_key(net) for net in pins.get("Q", [])}
        inverted_out = {net_key(net) for net in pins.get("QN", [])}
        for net in (net_key(net) for net in pins.get("D", [])):
            while net in driver and netlist.instances[driver[net]][1].startswith(("BUF", "HB")):
                net = inputs_of[driver[net]][0]
            inverter = driver[net] if net in driver and netlist.instances[driver[net]][1].startswith("INV") else None
            if net in tie or net in true_out or (inverter is not None and inputs_of[inverter][0] in inverted_out):
                constant.add(index)
        key = (netlist.instances[index][1][:6], tuple(sorted((pin, tuple(net_key(net) for net in nets))
                                                              for pin, nets in pins.items() if pin not in ("Q", "QN"))))
        if key in loads:
            twin.add(index)
        loads.setdefault(key, index)

    table = {}
    for index in range(len(names)):
        row = table.setdefault(unit[index], {"cells": 0, "registers": 0, "logic": 0, "gates": 0, "macros": 0,
                                             "area": 0.0, "macro_area": 0.0, "dead": 0, "constant": 0,
                                             "twins": 0, "types": {}})
        row["cells"] += 1
        row["area"] += areas[index]
        kind = kinds[index]
        if kind == "register":
            row["registers"] += 1
            row["dead"] += index in dead
            row["constant"] += index in constant
            row["twins"] += index in twin
        elif kind == "gate":
            row["gates"] += 1
        elif kind == "macro":
            row["macros"] += 1
            row["macro_area"] += areas[index]
        else:
            row["logic"] += 1
            base = netlist.instances[index][1].split("_ASAP7")[0]
            row["types"][base] = row["types"].get(base, 0) + 1
    return table


# REPORT
COLUMNS = ("cells", "registers", "logic", "gates", "macros", "area", "macro_area", "dead", "constant", "twins")


def total(table):
    row = {key: 0 for key in COLUMNS}
    for values in table.values():
        for key in COLUMNS:
            row[key] += values[key]
    return row


def print_table(label, table):
    print(f"{label}")
    print(f"{'unit':34s} {'cells':>8s} {'registers':>9s} {'logic':>8s} {'gates':>5s} {'macros':>6s} "
          f"{'area':>10s} {'cell area':>10s} {'dead':>6s} {'const':>6s} {'twins':>6s}")
    rows = sorted(table.items()) + [("total", total(table))]
    for name, row in rows:
        print(f"{name:34s} {row['cells']:8d} {row['registers']:9d} {row['logic']:8d} {row['gates']:5d} "
              f"{row['macros']:6d} {row['area']:10.1f} {row['area'] - row['macro_area']:10.1f} "
              f"{row['dead']:6d} {row['constant']:6d} {row['twins']:6d}")
    print()


def print_comparison(labels, tables):
    units = sorted(set().union(*tables))
    for key, title in (("cells", "cells"), ("registers", "registers"), ("logic", "logic cells"),
                       ("cell_area", "standard-cell area, um2"), ("area", "area with macros, um2")):
        print(title)
        print(f"{'unit':34s} " + " ".join(f"{label:>10s}" for label in labels) + f" {'growth':>10s} {'ratio':>6s}")
        for name in units + ["total"]:
            values = []
            for table in tables:
                row = total(table) if name == "total" else table.get(name)
                if row is None:
                    values.append(0.0)
                elif key == "cell_area":
                    values.append(row["area"] - row["macro_area"])
                else:
                    values.append(row[key])
            growth = values[-1] - values[-2]
            ratio = f"{values[-1] / values[-2]:6.2f}" if values[-2] else "     -"
            cells = " ".join(f"{value:10.1f}" if key.endswith("area") else f"{int(value):10d}" for value in values)
            change = f"{growth:+10.1f}" if key.endswith("area") else f"{int(growth):+10d}"
            print(f"{name:34s} {cells} {change} {ratio}")
        print()


def print_types(labels, tables, pattern):
    for name in sorted(set().union(*tables)):
        if not re.search(pattern, name):
            continue
        print(f"logic cell types of {name}")
        types = sorted(set().union(*(table[name]["types"] for table in tables if name in table)))
        print(f"{'type':16s} " + " ".join(f"{label:>10s}" for label in labels))
        for kind in sorted(types, key=lambda kind: -tables[-1].get(name, {"types": {}})["types"].get(kind, 0)):
            print(f"{kind:16s} " + " ".join(f"{table.get(name, {'types': {}})['types'].get(kind, 0):10d}"
                                            for table in tables))
        print()


def main():
    parser = argparse.ArgumentParser(description="Count a flat netlist's cells, registers, logic and area by unit.")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--label", action="append", default=[], help="name of each netlist, in order")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file; SYNTH_LIBS and MACRO_LIBS by default")
    parser.add_argument("--fold", action="store_true", help="merge the instances of one generate loop")
    parser.add_argument("--detail", metavar="UNIT", help="split this unit by register name")
    parser.add_argument("--types", metavar="REGEX", help="list the logic cell types of the matching units")
    options = parser.parse_args()
    labels = options.label or [str(Path(path).parent) for path in options.netlists]
    if len(labels) != len(options.netlists):
        parser.error("give one --label per netlist")
    libs = options.lib
    if not libs and os.environ.get("SYNTH_LIBS"):
        libs = os.environ["SYNTH_LIBS"].split() + os.environ.get("MACRO_LIBS", "").split()
    libs = libs or default_libs()

    try:
        netlists = [read_netlist(path) for path in options.netlists]
        wanted = {cell for netlist in netlists for _, cell, _ in netlist.instances}
        library = read_liberty(libs, wanted)
        tables = [count(netlist, library, options.fold, options.detail) for netlist in netlists]
    except CountError as error:
        print(f"unit_count: error: {error}", file=sys.stderr)
        return 1

    for label, table in zip(labels, tables):
        print_table(label, table)
    if len(tables) > 1:
        print_comparison(labels, tables)
    if options.types:
        print_types(labels, tables, options.types)
    return 0


if __name__ == "__main__":
    sys.exit(main())
