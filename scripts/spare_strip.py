#!/usr/bin/env python3
"""Netlist filter for the register-by-register proof: each spare flop gives way to a constant on its output.

A spare flop has no partner in the synthesized netlist, and its output feeds only the scan input of the next
flop on its chain (through the buffers that hold repair may put there), which scan_en = 0 leaves unread. The
filter fails if that output reaches any other pin.
"""
import collections
import re
import sys

text = sys.stdin.read()
instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\n", re.M | re.S)
connection = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
loads = collections.defaultdict(list)
outputs = {}
spares = {}
for match in instance.finditer(text):
    master, name, pins = match.groups()
    if master in ("module", "input", "output", "wire", "assign"):
        continue
    pins = dict(connection.findall(pins))
    for pin, net in pins.items():
        if pin in ("Y", "QN", "Q", "L", "H"):
            outputs[name] = net
        else:
            loads[net].append((name, master, pin))
    if re.fullmatch(r"spare\d+_flop\d+", name):
        if "QN" not in pins:
            sys.exit(f"spare_strip: {name} has no QN net")
        spares[name] = pins["QN"]
if not spares:
    sys.exit("spare_strip: no spare flops in the netlist")

assigned = set(re.findall(r"\bassign\s+[^;]*?=\s*([^;\s]+)\s*;", text))

# every load of a spare output, through buffers and inverters, must be a scan input pin
for flop, net in spares.items():
    nets = [net]
    while nets:
        current = nets.pop()
        if current in assigned:
            sys.exit(f"spare_strip: {current}, behind {flop}, is assigned")
        for name, master, pin in loads[current]:
            if pin == "SI":
                continue
            if re.match(r"(BUF|INV|CKINV|HB)", master) and pin == "A":
                nets.append(outputs[name])
                continue
            sys.exit(f"spare_strip: {current}, behind {flop}, reaches pin {pin} of {name} ({master}), not a scan input")

text = instance.sub(lambda match: f" assign {spares[match.group(2)]} = 1'b0;\n" if match.group(2) in spares
                    else match.group(0), text)
sys.stdout.write(text)
print(f"spare_strip: {len(spares)} spare flops held at 0", file=sys.stderr)
