# CORE CLOCK
# Tighter than the block's 740 ps: the patch lands beside placed logic, a leaf of the existing tree and
# longer wires, so its counters and compares are built for speed.
create_clock -name core_clk -period 600 [get_ports clk]

# CUT POINTS
# Most inputs are register outputs of the layout; the next-state inputs arrive late in the cycle, so the
# patch keeps them one gate from their registers.
set_input_delay 150 -clock core_clk [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay 450 -clock core_clk [get_ports {*_next* dest_fail_next p_busy_next}]
set_output_delay 300 -clock core_clk [all_outputs]
