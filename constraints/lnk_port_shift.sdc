# CLOCKS
# Scan shift runs every domain at 10 ns from its own port.
foreach clock {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 apb_clk} {
  create_clock -name $clock -period 10000 [get_ports $clock]
  set_clock_uncertainty -setup 30 [get_clocks $clock]
  set_clock_uncertainty -hold 8 [get_clocks $clock]
}

# TEST CONTROLS
# Shift mode: scan_mode holds every reset synchronizer released and scan_en puts every scan flop on its scan
# input and opens the clock gates.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they get twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

source /opt/signoff/sdc.tcl

# LANE INTERFACES AND THEIR CHAINS
foreach lane {0 1 2 3} {
  set outside [at_mean_arrival rx_clk$lane]
  set chain [expr {8 + $lane}]
  set inputs [get_ports [list rx_data$lane* rx_valid$lane scan_in[$chain]]]
  set_input_delay {*}$outside -max 3000 $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max 3000 [get_ports scan_out[$chain]]
  set_output_delay {*}$outside -min 0 [get_ports scan_out[$chain]]
}

# CORE INTERFACES AND CHAINS 0 TO 7
set outside [at_mean_arrival core_clk]
set core_inputs [get_ports {scan_mode scan_en phy_tx_ready fab_in_data* fab_in_chip* fab_in_len* fab_in_valid fab_out_ready
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {phy_tx_data* phy_tx_valid fab_in_ready fab_out_data* fab_out_chip* fab_out_len* fab_out_valid
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$outside -max 3000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 3000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# APB INTERFACE AND CHAIN 12
set outside [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[12]}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[12]}]
set_input_delay {*}$outside -max 3000 $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs
set_output_delay {*}$outside -max 3000 $apb_outputs
set_output_delay {*}$outside -min 0 $apb_outputs

# CLOCK CROSSINGS
# All six clocks are asynchronous. Every path between them ends at a synchronizer or at a register that a
# synchronized signal qualifies, so each crossing gets a 500 ps bound with no clock latency and no hold check.
set sync_first [get_pins {*_sync.stage1*/D}]

# Gray pointers, lock and reset levels, the AM interval and the APB toggles enter their synchronizers' first stage
foreach clock {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 apb_clk} {
  set_max_delay 500 -ignore_clock_latency -from [get_clocks $clock] -to $sync_first
  set_false_path -hold -from [get_clocks $clock] -to $sync_first
}

# Elastic buffer words are read in core_clk only after the write pointer has crossed, two lane clocks after the write
set_max_delay 500 -ignore_clock_latency -from [get_cells {*.u_lane_rx.g_entry[*].entry[*}] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells {*.u_lane_rx.g_entry[*].entry[*}] -to [get_clocks core_clk]

# The APB request is held from the toggle until the acknowledge has come back
set apb_request [get_cells {*.request_address[* *.request_write* *.request_wdata[*}]
set_max_delay 500 -ignore_clock_latency -from $apb_request -to [get_clocks core_clk]
set_false_path -hold -from $apb_request -to [get_clocks core_clk]

# The core response is held from the acknowledge toggle until the next request
set apb_response [get_cells {*.response_data[* *.response_error*}]
set_max_delay 500 -ignore_clock_latency -from $apb_response -to [get_clocks apb_clk]
set_false_path -hold -from $apb_response -to [get_clocks apb_clk]

# RESET INPUTS
# The resets are asynchronous and reach only the clear pins of their reset synchronizers. Each counts from
# its own domain's clock with no budget of its own, and gets a bound instead.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock apb_clk [get_ports apb_rst_n]
foreach lane {0 1 2 3} {
  set_input_delay 0 -clock rx_clk$lane [get_ports rx_rst_n$lane]
}
set reset_ports [get_ports {core_rst_n apb_rst_n rx_rst_n*}]
set_max_delay 500 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
