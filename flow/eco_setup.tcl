# Release 1.0's timing ECO: the shared ECO, then a second setup round on the layout extracted again. With the
# RTL mends of record 34 and the pins held where the committed LEF has them, the shared round's estimate
# read -0.1 ps at SS while the extracted layout read -23.5 ps, on the wires of the buffers that it had added
# between the retransmit SRAMs' read ports and the window's read registers.
source flow/eco.tcl

# SECOND ROUND
set report_dir $flow_dir/eco
remove_fillers

# DETOURED NETS
# The worst path's net between two inverters 39 um apart was routed over 410 um, up to M7 and around the
# retransmit SRAMs. A net whose wire is more than four times the half-perimeter of its pins, and 50 um longer,
# is routed again.
proc pin_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    return 0
  }
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

set dbu [$block getDbUnitsPerMicron]
global_route -start_incremental
set detoured 0
foreach net [signal_nets $block] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set length [$wire getLength]
  if {$length > 4 * [pin_span $net] + 50 * $dbu} {
    odb::dbWire_destroy $wire
    incr detoured
  }
}
puts "eco: $detoured detoured nets to route again"
global_route -end_incremental
detailed_route -output_drc $report_dir/drc_detour.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# PARASITICS OF THE REPAIRED LAYOUT
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
set spef $report_dir/$env(TOP)_second.spef
write_spef $spef
foreach scene $scenes {
  read_spef -corner $scene $spef
}
report_scenes $report_dir/summary_second_before.rpt

# Pins of a net with the place of each cell, but not its master: a resize needs no new wires.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

set second_cells [dict create]
foreach inst [$block getInsts] {
  dict set second_cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set second_nets [dict create]
foreach net [signal_nets $block] {
  dict set second_nets [$net getName] [net_pins $net]
}

global_route -start_incremental

# SETUP, THEN HOLD
# The margin covers the wires of this round's own cells, which are estimated until the final stage extracts:
# at 20 ps the dedup range check's path read +1.9 ps here and -0.0 ps in the final stage. Cells may move.
repair_timing -setup -setup_margin 30 -skip_buffer_removal -skip_pin_swap
repair_timing -hold -hold_margin 12 -hold_missed_only -skip_cell_moves

# LEGALIZATION
set changes [open $report_dir/changes_second.rpt w]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  if {![dict exists $second_cells $name]} {
    puts $changes "added   $name [lindex $state end]"
  } elseif {[dict get $second_cells $name] ne $state} {
    puts $changes "changed $name [lindex [dict get $second_cells $name] end] -> [lindex $state end]"
  }
  if {[dict exists $second_cells $name] && [lrange [dict get $second_cells $name] 0 2] eq [lrange $state 0 2]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
close $changes
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# WIRES OF CHANGED NETS
set rerouted 0
foreach net [signal_nets $block] {
  set name [$net getName]
  if {[dict exists $second_nets $name] && [dict get $second_nets $name] eq [net_pins $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again"

global_route -end_incremental
detailed_route -output_drc $report_dir/drc_second.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_antennas -report_file $report_dir/antenna_second.rpt

filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}
global_connect
check_placement -verbose

save_step eco
report_scenes $report_dir/summary_second_after.rpt
