import json
import os
import sys

ports = json.load(open(sys.argv[1]))["modules"]["lnk_rx_core"]["ports"]
min_reset = int(sys.argv[2])
out = open(sys.argv[3], "w")
perturbed = sys.argv[4:]
loops = {n + "_use" for n in perturbed} | {n + "_drv" for n in perturbed}
ins = [(n, len(p["bits"])) for n, p in ports.items()
       if p["direction"] == "input" and n not in ("clk", "rst_n", "scan_en") and n not in loops]
outs = [(n, len(p["bits"])) for n, p in ports.items() if p["direction"] == "output" and n not in loops]
observed = [(n, w) for n, w in outs if n.startswith("obs_")]
outs = [(n, w) for n, w in outs if not n.startswith("obs_")]
# invariants, one a line: "equal: EXPR" or "zero: EXPR", with observed nets as $obs_NAME
aux = []
if os.environ.get("AUX"):
    for line in open(os.environ["AUX"]):
        if line.strip() and not line.startswith("#"):
            kind, expr = line.split(":", 1)
            aux.append((kind.strip(), expr.strip()))

# PORTS
out.write("module proof_top (\n  input clk,\n  input rst_req,\n")
for name, width in ins:
    out.write(f"  input [{width - 1}:0] {name},\n")
for name in perturbed:
    out.write(f"  input [{len(ports[name + '_use']['bits']) - 1}:0] {name}_free,\n")
out.write(f"  output [{len(outs) + len(aux) - 1}:0] bad\n);\n")

# RESET
# Every reset lasts at least MIN_RESET edges and the first one MIN_RESET + 1, as the reset synchronizer
# gives for any pulse on core_rst_n.
out.write(f"  reg [{min_reset - 1}:0] recent = 0;\n  reg [{min_reset}:0] started = 0;\n  reg rst_prev = 0;\n")
out.write("  wire rst_n;\n  always @(posedge clk) begin\n")
if min_reset > 1:
    out.write(f"    recent <= {{recent[{min_reset - 2}:0], rst_req}};\n")
out.write(f"    started <= {{started[{min_reset - 1}:0], 1'b1}};\n    rst_prev <= rst_n;\n  end\n")
hold = f" & (&recent[{min_reset - 2}:0])" if min_reset > 1 else ""
out.write(f"  assign rst_n = rst_req{hold} & started[{min_reset}];\n")

# COPIES
# A net cut apart by cut.py is looped back in gold, and in gate it takes a free input in every cycle
# after the first of a reset.
for copy in ("gold", "gate"):
    for name, width in outs + observed:
        out.write(f"  wire [{width - 1}:0] {copy}_{name};\n")
    for name in perturbed:
        width = len(ports[name + "_use"]["bits"])
        out.write(f"  wire [{width - 1}:0] {copy}_{name}_drv;\n")
        if copy == "gold":
            out.write(f"  wire [{width - 1}:0] gold_{name}_use = gold_{name}_drv;\n")
        else:
            out.write(f"  wire [{width - 1}:0] gate_{name}_use = (rst_n | rst_prev) ? gate_{name}_drv : {name}_free;\n")
    out.write(f"  {copy} u_{copy} (\n    .clk(clk),\n    .rst_n(rst_n),\n    .scan_en(1'b0),\n")
    pins = [f"    .{n}({n})" for n, w in ins] + [f"    .{n}({copy}_{n})" for n, w in outs + observed]
    for name in perturbed:
        pins += [f"    .{name}_drv({copy}_{name}_drv)", f"    .{name}_use({copy}_{name}_use)"]
    out.write(",\n".join(pins) + "\n  );\n")

# PROPERTIES
# An "equal" invariant must agree between the copies. A "zero" invariant must be 0 in both from the second
# cycle on, since registers without reset start at zero rather than at a value the design loads.
for i, (name, width) in enumerate(outs):
    out.write(f"  assign bad[{i}] = gold_{name} != gate_{name};\n")
for i, (kind, expr) in enumerate(aux):
    gold, gate = expr.replace("$", "gold_"), expr.replace("$", "gate_")
    test = f"(({gold}) != ({gate}))" if kind == "equal" else f"(started[0] && (|({gold}) || |({gate})))"
    out.write(f"  assign bad[{len(outs) + i}] = {test};\n")
out.write("endmodule\n")
print(f"{sys.argv[3]}: {len(outs)} outputs and {len(aux)} invariants, resets of at least {min_reset} edges, perturbed: {' '.join(perturbed) or 'none'}")
