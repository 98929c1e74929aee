import json
import os
import re
import sys

src, dst = sys.argv[1], sys.argv[2]
design = json.load(open(src))
top = design["modules"]["lnk_rx_core"]
cells, ports, nets = top["cells"], top["ports"], top["netnames"]
next_bit = max(b for n in nets.values() for b in n["bits"] if isinstance(b, int)) + 1


def new_bits(count):
    global next_bit
    bits = list(range(next_bit, next_bit + count))
    next_bit += count
    return bits


# CLOCK GATES
# A gated flop becomes a flop with the enable of its gate, which holds with scan_en low.
gates = {}
for name, cell in list(cells.items()):
    if cell["type"] == "ICGx2_ASAP7_75t_L":
        pins = cell["connections"]
        enable = new_bits(1)
        cells[name + "_enable"] = {
            "hide_name": 0, "type": "$or", "attributes": {},
            "parameters": {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": pins["ENA"], "B": pins["SE"], "Y": enable}}
        gates[pins["GCLK"][0]] = (pins["CLK"][0], enable[0])
        del cells[name]

gated = 0
for name, cell in cells.items():
    clock = cell["connections"].get("CLK")
    if clock and clock[0] in gates:
        assert cell["type"] == "$dff", (name, cell["type"])
        cell["type"] = "$dffe"
        cell["parameters"]["EN_POLARITY"] = 1
        cell["port_directions"]["EN"] = "input"
        cell["connections"]["CLK"] = [gates[clock[0]][0]]
        cell["connections"]["EN"] = [gates[clock[0]][1]]
        gated += 1

# MACROS
# Outputs become module inputs and inputs module outputs, named after the instance.
macros = 0
for name, cell in list(cells.items()):
    if cell["type"].startswith("fakeram"):
        for pin, bits in cell["connections"].items():
            if pin == "clk":
                continue
            port = re.sub(r"[^A-Za-z0-9]+", "_", "macro_" + name + "_" + pin)
            direction = "input" if cell["port_directions"][pin] == "output" else "output"
            ports[port] = {"direction": direction, "bits": bits}
        del cells[name]
        macros += 1

# CUT NETS
# The driver goes to NAME_drv and the readers take NAME_use.
for net in sys.argv[3:]:
    old_bits = nets[net]["bits"]
    fresh = new_bits(len(old_bits))
    swap = dict(zip(old_bits, fresh))
    drivers = 0
    for cell in cells.values():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "output" and any(b in swap for b in bits):
                cell["connections"][pin] = [swap.get(b, b) for b in bits]
                drivers += 1
    assert drivers >= 1, net
    ports[net + "_drv"] = {"direction": "output", "bits": fresh}
    ports[net + "_use"] = {"direction": "input", "bits": old_bits}
    nets[net + "_drv"] = {"hide_name": 0, "bits": fresh, "attributes": {}}

# OBSERVED NETS
for net in os.environ.get("OBSERVE", "").split():
    ports["obs_" + re.sub(r"[^A-Za-z0-9]+", "_", net)] = {"direction": "output", "bits": nets[net]["bits"]}

design["modules"] = {"lnk_rx_core": top}
json.dump(design, open(dst, "w"))
print(f"{dst}: {len(gates)} clock gates onto {gated} flops, {macros} macros cut, cut nets: {' '.join(sys.argv[3:]) or 'none'}")
