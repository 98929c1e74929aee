set start_time [clock milliseconds]

read_lef $env(TECH_LEF)
read_lef $env(BLOCK_LEF)
read_verilog $env(INPUT)
link_design lnk_trial_top

set trial_dir $env(TRIAL_DIR)
set block [ord::get_db_block]
set inst [$block findInst u_lnk_port]
set master [$inst getMaster]
set block_width [ord::dbu_to_microns [$master getWidth]]
set block_height [ord::dbu_to_microns [$master getHeight]]

# DIE
# The widest group on an edge has 268 pins at 0.096 um. Its top pins go out at twice that pitch, so the
# outermost wire moves 12.9 um along the edge, and at most a quarter of the group (67 wires) jog past any
# one point in the same direction. On M5 alone (0.048 um) they need 3.2 um of channel. The channel is the
# next multiple of 8.64 um, the least common multiple of the M1 to M7 track patterns (0.036, 0.048, 0.064
# and the 0.270 um pattern of M2), so that the block's pins stay on the top's tracks.
set channel 8.64
set die_width [expr {$block_width + 2 * $channel}]
set die_height [expr {$block_height + 2 * $channel}]
set outline [odb::new_Rect 0 0 [ord::microns_to_dbu $die_width] [ord::microns_to_dbu $die_height]]
$block setDieArea $outline
$block setCoreArea $outline
source $env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# BLOCK
place_macro -macro_name u_lnk_port -location [list $channel $channel] -orientation R0 -exact
$inst setPlacementStatus FIRM   ;# FIXED in the DEF

# The block's supply pins are its M8 and M9 straps, and the top has no grid: they join supply nets that the
# router leaves alone.
add_global_connection -net VDD -inst_pattern u_lnk_port -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern u_lnk_port -pin_pattern {^VSS$} -ground
global_connect

# TOP PINS
# Each group of packed block pins gets its top pins at twice its pitch, in the same order, centred on the
# group, on the same edge and layer and of the same size. Block pins more than 1 um apart are in different
# groups.
set top_pitch 0.192
set group_gap 1.0
set track_offset 0.012   ;# M4 rows and M5 columns alike
set track_pitch 0.048
set outline_box [$inst getBBox]

set pins_by_edge [dict create]
foreach iterm [$inst getITerms] {
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
  set box [$iterm getBBox]
  set width [ord::dbu_to_microns [$box dx]]
  set height [ord::dbu_to_microns [$box dy]]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[$box xMin] == [$outline_box xMin]} {
    set edge west
    set along $y
  } elseif {[$box xMax] == [$outline_box xMax]} {
    set edge east
    set along $y
  } elseif {[$box yMax] == [$outline_box yMax]} {
    set edge north
    set along $x
  } elseif {[$box yMin] == [$outline_box yMin]} {
    set edge south
    set along $x
  } else {
    error "pin [[$iterm getMTerm] getName] lies on no edge of the block"
  }
  set layer [[lindex [$iterm getGeometries] 0 0] getName]
  dict lappend pins_by_edge $edge [list $along [[$iterm getNet] getName] $layer $width $height]
}

set pin_count 0
dict for {edge pins} $pins_by_edge {
  set groups {}
  set group {}
  foreach pin [lsort -real -index 0 $pins] {
    if {[llength $group] && [lindex $pin 0] - [lindex $group end 0] > $group_gap} {
      lappend groups $group
      set group {}
    }
    lappend group $pin
  }
  lappend groups $group

  set edge_length [expr {$edge in {west east} ? $die_height : $die_width}]
  set last_end -1.0
  foreach group $groups {
    set count [llength $group]
    set centre [expr {([lindex $group 0 0] + [lindex $group end 0]) / 2}]
    set first [expr {$centre - ($count - 1) * $top_pitch / 2}]
    set first [expr {round(($first - $track_offset) / $track_pitch) * $track_pitch + $track_offset}]
    set last [expr {$first + ($count - 1) * $top_pitch}]
    if {$first < $channel || $last > $edge_length - $channel || $first < $last_end + 2 * $top_pitch} {
      error "the $edge group from [lindex $group 0 1] does not fit: $first to $last um"
    }
    set last_end $last
    puts [format "%-5s %3d pins from %-16s block %7.3f to %7.3f um, top %7.3f to %7.3f um" $edge $count \
      [lindex $group 0 1] [lindex $group 0 0] [lindex $group end 0] $first $last]

    set position $first
    foreach pin $group {
      lassign $pin along name layer width height
      switch $edge {
        west  { set location [list [expr {$width / 2}] $position] }
        east  { set location [list [expr {$die_width - $width / 2}] $position] }
        north { set location [list $position [expr {$die_height - $height / 2}]] }
        south { set location [list $position [expr {$height / 2}]] }
      }
      place_pin -pin_name $name -layer $layer -location $location -pin_size [list $width $height]
      set position [expr {$position + $top_pitch}]
      incr pin_count
    }
  }
}

# ROUTING
set_routing_layers -signal M1-M7
global_route -congestion_report_file $trial_dir/congestion.rpt -verbose
detailed_route -output_drc $trial_dir/drc.rpt -bottom_routing_layer M1 -top_routing_layer M7 -verbose 1

# DRC
# The router's own report of what it left, and a separate check of the routed layout
proc violations_in {path} {
  set handle [open $path]
  set count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $count
}
set router_violations [violations_in $trial_dir/drc.rpt]
drt::check_drc -output_file $trial_dir/drc_check.rpt
set check_violations [violations_in $trial_dir/drc_check.rpt]

# OPENS
# A net is open unless its pins and wires form one piece of metal. Shapes on one layer join where they touch,
# and a via joins its own shapes on the layers below and above the cut.
proc root_of {index} {
  upvar parent parent
  while {$parent($index) != $index} {
    set index $parent($index)
  }
  return $index
}

proc net_pieces {net} {
  set shapes {}
  set pin_indices {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pin_indices [llength $shapes]
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] {}]
      }
    }
  }
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend pin_indices [llength $shapes]
      lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] {}]
    }
  }

  set vias 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set x [expr {[$shape xMin] - [[$via getBBox] xMin]}]
        set y [expr {[$shape yMin] - [[$via getBBox] yMin]}]
        foreach box [$via getBoxes] {
          lappend shapes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $vias]
        }
        incr vias
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] {}]
      }
    }
  }

  set count [llength $shapes]
  for {set i 0} {$i < $count} {incr i} {
    set parent($i) $i
  }
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $shapes $i] layer xl yl xh yh via
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $shapes $j] other_layer other_xl other_yl other_xh other_yh other_via
      set same_via [expr {$via ne {} && $via eq $other_via}]
      if {$same_via || ($layer eq $other_layer && $xl <= $other_xh && $other_xl <= $xh && $yl <= $other_yh && $other_yl <= $yh)} {
        set parent([root_of $i]) [root_of $j]
      }
    }
  }
  set pieces [lsort -unique [lmap index $pin_indices {root_of $index}]]
  return [list [llength $pieces] $vias [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]]
}

set open_nets {}
set signal_nets 0
set via_count 0
set wire_length 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  incr signal_nets
  lassign [net_pieces $net] pieces vias length
  if {$pieces != 1} {
    lappend open_nets [$net getName]
  }
  incr via_count $vias
  incr wire_length $length
}

write_def $trial_dir/lnk_trial_top.def

# SUMMARY
set summary [open $trial_dir/summary.rpt w]
puts $summary [format "die                %.2f x %.2f um, channel %.2f um" $die_width $die_height $channel]
puts $summary [format "top pins           %d, at %.3f um in each group" $pin_count $top_pitch]
puts $summary [format "signal nets        %d" $signal_nets]
puts $summary [format "router violations  %d" $router_violations]
puts $summary [format "checked violations %d" $check_violations]
puts $summary [format "open nets          %d %s" [llength $open_nets] [lrange $open_nets 0 9]]
puts $summary [format "wire length        %.1f um" [ord::dbu_to_microns $wire_length]]
puts $summary [format "vias               %d" $via_count]
puts $summary [format "run time           %.1f s" [expr {([clock milliseconds] - $start_time) / 1000.0}]]
close $summary

if {$router_violations || $check_violations || [llength $open_nets] || $pin_count != $signal_nets} {
  error "trial top: $router_violations router and $check_violations checked violations, [llength $open_nets] open nets, $pin_count pins for $signal_nets nets"
}
