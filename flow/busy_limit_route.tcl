set corners {slow fast}
set ::clock_tree_built 1
source flow/settings.tcl
source flow/busy_limit_lib.tcl

set block [ord::get_db_block]
set report_dir $flow_dir/route
file mkdir $report_dir
set_wire_rc -clock -layer M5

# NETS TO ROUTE
# Every net whose pins differ from the routed 1.0 layout loses its wires: nets of new cells, the nets that
# gained or lost moved pins, the scan links and clock leaves that took new flops, and the scan enable nets.
# The router then routes them anew and leaves the other wires as they are.
set changed [changed_nets $block [read_state $flow_dir/base_nets.txt]]
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental
destroy_wires $changed
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt
write_names $report_dir/nets.txt $changed
puts "route: [llength $changed] nets to route again"

# DETAILED ROUTE
set_thread_count 8
lassign [route_in_detail $report_dir] markers faults
check_antennas -report_file $report_dir/antenna.rpt
set handle [open $report_dir/summary.rpt w]
puts $handle "nets routed again  [llength $changed]"
puts $handle "router markers     $markers"
puts $handle "wiring faults      $faults"
close $handle

save_step route
