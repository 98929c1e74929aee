# CORE CLOCK
create_clock -name core_clk -period 740 [get_ports clk]

# CUT POINTS
# Most inputs are register outputs of the layout; the next-state inputs arrive late in the cycle, so the
# patch keeps them one gate from their registers.
set_input_delay 150 -clock core_clk [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay 450 -clock core_clk [get_ports {*_next* busy_pending_next dest_fail_next p_busy_next}]
set_output_delay 300 -clock core_clk [all_outputs]
