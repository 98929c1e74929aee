set corners {slow fast}
set ::clock_tree_built 1
source flow/settings.tcl

set report_dir $flow_dir/route
file mkdir $report_dir
set_wire_rc -clock -layer M5

# GLOBAL ROUTE
# Signals keep to M2 to M7 as the settings give them, and a quarter of each layer's tracks is held back for
# the detailed router. Without -allow_congestion a route with overflow ends the stage with an error, so
# detailed routing never starts on it.
setting routing_adjustment 0.25
set_global_routing_layer_adjustment M2-M7 $routing_adjustment
global_route -congestion_report_file $report_dir/congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
# The port budgets are taken again from the routed clock wires before the repair.
estimate_parasitics -global_routing
read_sdc $env(SDC_FILE)
set_propagated_clock [all_clocks]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/congestion_incremental.rpt

estimate_parasitics -global_routing
set summary [open $report_dir/summary.rpt w]
foreach corner $corners {
  puts $summary [format "%-5s setup wns %8.1f ps, tns %10.1f ps, hold wns %8.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
close $summary

# ANTENNAS
# The technology LEF of this kit has no antenna rules, so the check is kept only as a record.
check_antennas -report_file $report_dir/antenna_global.rpt

# DETAILED ROUTE
set_thread_count 8
detailed_route -output_drc $report_dir/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_antennas -report_file $report_dir/antenna.rpt

# FILL
# Plain filler cells only: decap cells added after routing can break the spacing to the wires.
filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}
global_connect
check_placement -verbose

# The database and DEF are written ahead of any extraction, which would drop the router's patches.
save_step route
