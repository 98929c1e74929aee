source flow/settings.tcl

# PLACED TIMING AT SS
# Ideal clocks, wires estimated from the placement, the constraints' 5% derates and uncertainties.
set report_dir $flow_dir/timing
file mkdir $report_dir
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report_dir/setup_paths.rpt
report_checks -path_delay max -group_path_count 10 -format end > $report_dir/setup_ends.rpt
report_checks -path_delay min -group_path_count 10 -format end > $report_dir/hold_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
check_setup > $report_dir/check_setup.rpt

set summary [open $report_dir/summary.rpt w]
puts $summary "wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
puts $summary "tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
puts $summary "hold wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps (ideal clocks)"

# Worst path and failing ends of each clock's own group, and of the recovery checks
foreach group [concat [lmap clock [all_clocks] {get_name $clock}] asynchronous] {
  set paths [find_timing_paths -path_delay max -path_group $group -group_path_count 100000 -sort_by_slack]
  if {![llength $paths]} continue
  set failing [llength [lmap path $paths {expr {[get_property $path slack] < 0 ? 1 : [continue]}}]]
  puts $summary [format "group %-14s worst %8.1f ps, %d failing ends" $group [get_property [lindex $paths 0] slack] $failing]
}

# The ten worst paths, start and end
foreach path [lrange [find_timing_paths -path_delay max -group_path_count 10 -sort_by_slack] 0 9] {
  puts $summary [format "path %8.1f  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Cells and utilization
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set counts [dict create standard 0 taps 0 macros 0]
set areas [dict create standard 0.0 taps 0.0 macros 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [expr {[$master isBlock] ? "macros" : ([string match TAPCELL* [$master getName]] ? "taps" : "standard")}]
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
# Threshold mix of the standard cells, against the 28% SLVT limit
set flavors [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match TAPCELL* $name] && [regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
    dict incr flavors $flavor
  }
}
set all_flavors [tcl::mathop::+ {*}[dict values $flavors]]
puts $summary [format "threshold LVT %.1f%%, RVT %.1f%%, SLVT %.1f%% of %d cells" \
  [expr {100.0 * [dict get $flavors L] / $all_flavors}] [expr {100.0 * [dict get $flavors R] / $all_flavors}] \
  [expr {100.0 * [dict get $flavors SL] / $all_flavors}] $all_flavors]

dict for {kind count} $counts {
  puts $summary [format "cells %-8s %6d  %9.1f um2" $kind $count [dict get $areas $kind]]
}
set used [tcl::mathop::+ {*}[dict values $areas]]
puts $summary [format "core %.2f x %.2f um, utilization %.1f%%" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]] [expr {100.0 * $used / $core_area}]]

# Congestion from a trial global route, not kept
global_route -allow_congestion -congestion_report_file $report_dir/congestion.rpt -verbose
close $summary
