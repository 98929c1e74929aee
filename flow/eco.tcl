set corners {slow fast}
set ::clock_tree_built 1
source flow/settings.tcl

set block [ord::get_db_block]
set report_dir $flow_dir/eco
file mkdir $report_dir
set_wire_rc -clock -layer M5

# PARASITICS
# The routed layout is extracted here, because the final stage times the database that this stage writes.
# The platform has one set of extraction rules, so every scene reads the same SPEF.
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
set spef $report_dir/$env(TOP)_route.spef
write_spef $spef

# MODES
# Setup binds in the functional mode at SS, hold in the shift mode at FF (scan paths and port inputs), so
# both modes are timed together. The first set_mode renames the default mode and clears what settings.tcl
# read. The constraints come last because their port delays follow the clock arrivals on extracted wires.
set_mode func
set_mode shift
define_scene shift_slow -mode shift -liberty $env(SLOW_LIBS)
define_scene shift_fast -mode shift -liberty $env(FAST_LIBS)

set scenes {slow fast shift_slow shift_fast}
foreach scene $scenes {
  read_spef -corner $scene $spef
}

read_sdc -mode shift $env(SHIFT_SDC)
set_propagated_clock [all_clocks]
set_mode func
read_sdc $env(SDC_FILE)
set_propagated_clock [all_clocks]

proc report_scenes {file} {
  set summary [open $file w]
  foreach scene $::scenes {
    puts $summary [format "%-10s setup wns %8.1f ps, tns %10.1f ps, hold wns %8.1f ps, tns %10.1f ps" $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
  close $summary
}
report_scenes $report_dir/summary_before.rpt

# CELLS AND NETS AS ROUTED
# Every cell and net is recorded with its master, place and pins, so that only what the repair changed is
# legalized and routed again.
remove_fillers

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc net_state {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] {*}[cell_state $inst]]
  }
  return [lsort $pins]
}

proc signal_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    lappend nets $net
  }
  return $nets
}

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before [dict create]
foreach net [signal_nets $block] {
  dict set nets_before [$net getName] [net_state $net]
}

# TIMING REPAIR
# Cells that stay put keep their wires, and the clock tree stays as routed. Without -hold_missed_only the
# hold repair also pads every end that meets the margin narrowly, some 380 buffers where five ends miss.
# The hold margin is 12 ps because the estimate here keeps the old extraction on untouched nets, and one
# shift-mode hold end read 6 ps worse once the whole layout was extracted again.
global_route -start_incremental

# TEST-MODE NETS
# scan_mode and scan_en are held by case analysis in both modes, so repair passes over the nets that they
# drive, yet the slew there is judged against the library's limit. One design repair runs with the holds
# lifted, and they are set again before timing repair.
set_mode func
unset_case_analysis [get_ports {scan_mode scan_en}]
repair_design -slew_margin 10 -case_ports
set_case_analysis 0 [get_ports {scan_mode scan_en}]

repair_timing -setup -setup_margin 5 -skip_cell_moves -skip_buffer_removal -skip_pin_swap
repair_timing -hold -hold_margin 12 -hold_missed_only -skip_cell_moves

# LEGALIZATION
# Only new and resized cells may move: the rest are locked for the placer and released after it.
set changes [open $report_dir/changes.rpt w]
set changed_cells 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $cells_before $name]} {
    puts $changes "added   $name $master"
    incr changed_cells
  } elseif {[dict get $cells_before $name] ne [cell_state $inst]} {
    puts $changes "changed $name [lindex [dict get $cells_before $name] 0] -> $master"
    incr changed_cells
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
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
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_state $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $changed_cells cells added or changed, $rerouted nets to route again"

# ROUTING
global_route -end_incremental
set_thread_count 8
detailed_route -output_drc $report_dir/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_antennas -report_file $report_dir/antenna.rpt

# FILL
filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}
global_connect
check_placement -verbose

save_step eco

# ESTIMATE AFTER REPAIR
# Untouched nets keep their extracted values here. The final stage extracts the whole layout again.
report_scenes $report_dir/summary_after.rpt
