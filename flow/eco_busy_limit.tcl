# Release 1.1's timing ECO: the shared ECO, then a round of port buffers. On release 1.1's own layout with the
# seven mends, timing repair before the clock tree took out the buffer behind the input rx_rst_n3, so the port
# drove its two synchronizer flops directly and the sign-off command's electrical check failed (record 36).
# Every input whose net reaches a cell other than a buffer or an inverter gets a buffer at its pin again, hold
# repair runs for what that moves, and only new cells and the nets whose pins changed are placed and routed again.
source flow/eco.tcl

# SECOND ROUND
set report_dir $flow_dir/eco
remove_fillers

# PARASITICS OF THE REPAIRED LAYOUT
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
set spef $report_dir/$env(TOP)_second.spef
write_spef $spef
foreach scene $scenes {
  read_spef -corner $scene $spef
}
report_scenes $report_dir/summary_second_before.rpt

# Pins of a net with the place of each cell, but not its master.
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

# PORT BUFFERS
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set dbu [$block getDbUnitsPerMicron]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] in $clock_ports} continue
  set iterms [$net getITerms]
  if {[$bterm getIoType] eq "OUTPUT"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength $iterms] != 1 || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      error "eco: output [$bterm getName] is not driven by a buffer alone, and this stage mends inputs only"
    }
    continue
  }
  if {[$bterm getIoType] ne "INPUT" || [llength $iterms] == 0} continue
  set others 0
  foreach iterm $iterms {
    if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      incr others
    }
  }
  if {$others == 0} continue
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set buffer [insert_buffer -net [$net getName] -buffer_cell $buffer_cell -location [list $x $y] \
                -buffer_name port_buffer -net_name [$bterm getName]_buffered]
  puts "eco: port buffer on [$bterm getName] ([llength $iterms] loads, $others not buffers)"
  incr port_buffers
}

# The sign-off check read a slew of 0.368 ns against 0.32 on a 38 um net of the first round's electrical
# repair, which the flow's extraction had left under the limit. Slews are repaired here on the extracted
# layout with a fifth of the limit in hand.
repair_design -slew_margin 20 -cap_margin 20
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

# A port buffer goes at its pin, where the west edge can be full. Cells within 3 um of each new buffer may
# move, so that it is legalized beside its pin rather than rows away, and their nets are routed again below.
set near [expr {3.0 * $dbu}]
foreach inst [$block getInsts] {
  if {![string match port_buffer* [$inst getName]] || [dict exists $second_cells [$inst getName]]} continue
  set box [$inst getBBox]
  foreach other $locked {
    set obox [$other getBBox]
    if {abs([$obox xMin] - [$box xMin]) <= $near && abs([$obox yMin] - [$box yMin]) <= $near} {
      $other setPlacementStatus PLACED
    }
  }
}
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
puts "eco: $port_buffers port buffers, $rerouted nets to route again"

global_route -end_incremental
detailed_route -output_drc $report_dir/drc_second.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_antennas -report_file $report_dir/antenna_second.rpt

filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}
global_connect
check_placement -verbose

save_step eco
report_scenes $report_dir/summary_second_after.rpt
