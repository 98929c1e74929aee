set corners {slow fast}
set ::clock_tree_built 1
source flow/settings.tcl
source flow/busy_limit_lib.tcl

set block [ord::get_db_block]
set report_dir $flow_dir/repair
file mkdir $report_dir
file delete {*}[glob -nocomplain $report_dir/summary_round*.rpt]
set_wire_rc -clock -layer M5
set new_cells [patch_cells [read_patch $env(PATCH)]]

# PARASITICS AND MODES
# Each round extracts the whole routed layout again, and every scene reads the one SPEF.
proc extract_layout {scenes} {
  set spef $::report_dir/$::env(TOP)_route.spef
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach scene $scenes {
    read_spef -corner $scene $spef
  }
}

set scenes [define_modes]
extract_layout $scenes
read_constraints

report_scenes $report_dir/summary_before.rpt $scenes
report_patch_paths $report_dir/patch_paths_before.rpt $scenes $new_cells

proc timing_met {scenes} {
  foreach scene $scenes {
    if {[worst_slack -max -scene $scene] < 0 || [worst_slack -min -scene $scene] < 0} {
      return 0
    }
  }
  return 1
}

# REPAIR ROUNDS
# Each round is the timing ECO of 1.0: design and timing repair on extracted wires with the cells left in
# place, legalization of the new cells with every other cell locked, and a route of the nets whose pins
# changed. One round always runs, for the slew and load limits too, and rounds end when every scene meets
# setup and hold, after six at most.
set base_cells [read_state $flow_dir/base_cells.txt]
set cells_start [dict create]
foreach inst [$block getInsts] {
  dict set cells_start [$inst getName] [cell_state $inst]
}
set rerouted [dict create]
set held {}
for {set round 1} {$round <= 6} {incr round} {
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
  }
  set nets_before [dict create]
  foreach net [signal_nets $block] {
    dict set nets_before [$net getName] [net_state $net]
  }

  # Repair buffers a net only where it can estimate the nets it makes. With the parasitics of the SPEF
  # alone it only sized cells, and a first version of the patch kept -109 ps at SS against -79 ps, so the
  # estimate of the global routes goes in first and the extraction is read over it.
  global_route -start_incremental
  estimate_parasitics -global_routing
  foreach scene $scenes {
    read_spef -corner $scene $report_dir/$env(TOP)_route.spef
  }

  # scan_mode and scan_en are held by case analysis in both modes, yet the slew on their nets is judged
  # against the library's limit, so design repair runs with the holds lifted.
  set_mode func
  unset_case_analysis [get_ports {scan_mode scan_en}]
  repair_design -slew_margin 10 -case_ports
  set_case_analysis 0 [get_ports {scan_mode scan_en}]

  # A near miss left after the first round (-5.9 ps at SS) was priced out at a margin of 5 ps, every move
  # taken back; aimed at 15 ps it closed with 99 cells resized.
  set setup_margin [expr {$round == 1 ? 5 : 15}]
  repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_buffer_removal -skip_pin_swap
  repair_timing -hold -hold_margin 12 -hold_missed_only -skip_cell_moves

  # LEGALIZATION
  # No cell of 1.0 moves. One that repair resized keeps its place where the new size fits there, and takes
  # its old size back where it would overlap a neighbour. Design repair now and then shifts a neighbour by
  # a site to make room; such a cell goes back to its place. New cells and resized cells of the patch are
  # legalized around them.
  set edited 0
  set free [dict create]
  set resized_base {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
      dict set free $name 1
      continue
    }
    lassign [dict get $cells_before $name] master x y orient
    if {[list $x $y $orient] ne [lrange [cell_state $inst] 1 3] || $master ne [[$inst getMaster] getName]} {
      $inst setOrient $orient
      $inst setLocation $x $y
    }
    if {$master ne [[$inst getMaster] getName]} {
      if {[dict exists $base_cells $name]} {
        lappend resized_base $inst
      } else {
        dict set free $name 1
      }
    }
  }

  set rows [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $free [$inst getName]] || [is_filler $inst]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set core [$block getCoreArea]
  set reverted 0
  # the rows leave no gap of a single site
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  foreach inst $resized_base {
    lassign [$inst getLocation] x y
    set right [expr {$x + [[$inst getMaster] getWidth]}]
    set fits [expr {$right <= [$core xMax]}]
    foreach entry [dict get $rows $y] {
      lassign $entry low high other
      if {$other eq $inst} continue
      if {($low < $right && $high > $x) || ($low >= $right && $low - $right == $site_width)} {
        set fits 0
        break
      }
    }
    if {$fits} {
      incr edited
    } else {
      # A mirrored cell keeps its origin through swapMaster, so its place is set again. The cell is held
      # from then on, so that the next round mends its path by other means.
      lassign [dict get $cells_before [$inst getName]] master x y orient
      $inst swapMaster [[ord::get_db] findMaster $master]
      $inst setOrient $orient
      $inst setLocation $x $y
      lappend held [$inst getName]
      incr reverted
    }
  }
  incr edited [dict size $free]
  puts "repair round $round: [llength $resized_base] cells of 1.0 resized, $reverted of them back to their old size"
  if {$reverted} {
    set_dont_touch [get_cells [lrange $held end-[expr {$reverted - 1}] end]]
  }

  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $free [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # ROUTE OF THE CHANGED NETS
  set changed [changed_nets $block $nets_before]
  destroy_wires $changed
  foreach net $changed {
    dict set rerouted [$net getName] 1
  }
  global_route -end_incremental
  set_thread_count 8
  route_in_detail $report_dir
  puts "repair round $round: $edited cells added or changed, [llength $changed] nets routed again"
  if {!$edited && !$reverted} break

  extract_layout $scenes
  report_scenes $report_dir/summary_round$round.rpt $scenes
  if {[timing_met $scenes]} break
}

if {[llength $held]} {
  unset_dont_touch [get_cells $held]
}

# CHANGES OF THE REPAIR
set handle [open $report_dir/changes.rpt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_start $name]} {
    puts $handle "added   $name [[$inst getMaster] getName]"
  } elseif {[lindex [dict get $cells_start $name] 0] ne [[$inst getMaster] getName]} {
    puts $handle "resized $name [lindex [dict get $cells_start $name] 0] -> [[$inst getMaster] getName]"
  }
}
close $handle
set handle [open $report_dir/nets.txt w]
puts $handle [join [dict keys $rerouted] \n]
close $handle

report_scenes $report_dir/summary_after.rpt $scenes
report_patch_paths $report_dir/patch_paths_after.rpt $scenes $new_cells
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
check_antennas -report_file $report_dir/antenna.rpt

# FILL
filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}
global_connect
check_placement -verbose

save_step repair
