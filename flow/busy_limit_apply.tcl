source flow/settings.tcl
source flow/busy_limit_lib.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set report_dir $flow_dir/reports
file mkdir $report_dir
set records [read_patch $env(PATCH)]

# ROUTED STATE OF 1.0
# Later stages route again every net whose pins differ from this record, and the change report counts
# cells against it.
write_state $block $flow_dir/base_cells.txt $flow_dir/base_nets.txt

proc net_for {name} {
  set net [find_net $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [escaped_name $name]]
    incr ::nets_created
  }
  return $net
}
set nets_created 0

# NEW CELLS
set new_cells [dict create]
foreach record [dict get $records cell] {
  lassign $record name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "patch: no master $master_name for $name"
  }
  if {[find_inst $name] ne "NULL"} {
    error "patch: an instance $name exists already"
  }
  dict set new_cells [escaped_name $name] [odb::dbInst_create $block $master [escaped_name $name]]
}

foreach record [dict get $records conn] {
  lassign $record name pin net_name
  set name [escaped_name $name]
  if {![dict exists $new_cells $name]} {
    error "patch: conn names $name, which the patch does not add"
  }
  set iterm [[dict get $new_cells $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "patch: $name has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    error "patch: $name/$pin is connected twice"
  }
  $iterm connect [net_for $net_name]
}

# Every flop names a new sequential cell and a clock port. Its clock pin stays on the port's net until the
# scan stage moves it to a leaf of the tree.
foreach record [dict get $records flop] {
  lassign $record name clock
  set name [escaped_name $name]
  if {![dict exists $new_cells $name] || ![[[dict get $new_cells $name] getMaster] isSequential]} {
    error "patch: flop $name is not a new sequential cell"
  }
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "patch: flop $name is on $clock, which is no clock port"
  }
  set clock_pin [[dict get $new_cells $name] findITerm CLK]
  if {[$clock_pin getNet] eq "NULL"} {
    $clock_pin connect [$bterm getNet]
  } elseif {[$clock_pin getNet] ne [$bterm getNet]} {
    error "patch: flop $name has its clock on [[$clock_pin getNet] getName], not on $clock"
  }
}

# MOVED PINS
foreach record [dict get $records move] {
  lassign $record name pin net_name
  set inst [find_inst $name]
  if {$inst eq "NULL" || [dict exists $new_cells [$inst getName]]} {
    error "patch: move names $name, which is not a cell of the routed design"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "patch: $name has no pin $pin"
  }
  $iterm disconnect
  $iterm connect [net_for $net_name]
}

# REMOVED CELLS
# A removed scan flop leaves its chain closed: whatever its output drove in the chain (the next scan input,
# a hold buffer or the scan output port) moves to the net at its scan input. Anything else on that output
# would lose its driver, so the patch must have moved it first.
proc scan_only {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "SI"} continue
    set inst [$iterm getInst]
    if {![is_repeater $inst]} {
      return 0
    }
    set output [output_of $inst]
    if {[$output getNet] eq "NULL" || ![scan_only [$output getNet]]} {
      return 0
    }
  }
  foreach bterm [$net getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
      return 0
    }
  }
  return 1
}

set touched [dict create]
set closed_chains 0
foreach record [dict get $records remove] {
  set name [lindex $record 0]
  set inst [find_inst $name]
  if {$inst eq "NULL" || [dict exists $new_cells [$inst getName]]} {
    error "patch: remove names $name, which is not a cell of the routed design"
  }
  set scan_input [$inst findITerm SI]
  if {$scan_input ne "NULL" && [$scan_input getNet] ne "NULL"} {
    set output [[$inst findITerm QN] getNet]
    set input [$scan_input getNet]
    if {$output ne "NULL"} {
      if {![scan_only $output]} {
        error "patch: flop $name is removed, but its output [$output getName] still has other loads"
      }
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
      }
      foreach bterm [$output getBTerms] {
        $bterm disconnect
        $bterm connect $input
      }
      incr closed_chains
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
  odb::dbInst_destroy $inst
}

# Nets left with no pin go; a net with loads but no driver is a fault of the patch.
set nets_removed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set drivers 0
  set loads 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
    incr nets_removed
  } elseif {$loads && !$drivers} {
    error "patch: net $name has $loads loads and no driver after the removals"
  } elseif {!$loads} {
    puts "note: net $name keeps a driver and no load"
  }
}

# INITIAL PLACES
# A new cell starts at the mean of the centres of the nets it joins, each centre taken over the placed
# cells on that net. Clock and supply nets and nets of more than 40 pins (resets, enables, the scan enable)
# are left out, so that they do not draw cells away from their logic. Cells that join only new cells take
# their places from those, over a few rounds.
set clock_nets [dict create]
foreach record [dict get $records flop] {
  dict set clock_nets [[[$block findBTerm [lindex $record 1]] getNet] getName] 1
}

proc anchor_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[dict exists $::clock_nets [$net getName]] || [llength [$net getITerms]] > 40} continue
    lappend nets $net
  }
  return $nets
}

set placed [dict create]
proc net_center {net skip} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $skip} continue
    if {[dict exists $::new_cells [$inst getName]]} {
      if {![dict exists $::placed [$inst getName]]} continue
      lassign [dict get $::placed [$inst getName]] x y
    } else {
      lassign [center $inst] x y
    }
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {!$count} {
    return ""
  }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

proc place_from_nets {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach net [anchor_nets $inst] {
    set point [net_center $net $inst]
    if {$point eq ""} continue
    lassign $point x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {!$count} {
    return ""
  }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

for {set round 0} {$round < 20} {incr round} {
  set found {}
  dict for {name inst} $new_cells {
    if {[dict exists $placed $name]} continue
    set point [place_from_nets $inst]
    if {$point ne ""} {
      lappend found $name $point
    }
  }
  if {![llength $found]} break
  dict for {name point} $found {
    dict set placed $name $point
  }
}
set unanchored [expr {[dict size $new_cells] - [dict size $placed]}]

# refine the cells fed by new cells only, now that their neighbours stand
for {set round 0} {$round < 3} {incr round} {
  dict for {name inst} $new_cells {
    set point [place_from_nets $inst]
    if {$point ne ""} {
      dict set placed $name $point
    }
  }
}

set core [$block getCoreArea]
set core_center [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
dict for {name inst} $new_cells {
  set point [expr {[dict exists $placed $name] ? [dict get $placed $name] : $core_center}]
  lassign $point x y
  set master [$inst getMaster]
  set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

global_connect

set lines [list \
  [format "%-22s %s" patch $env(PATCH)] \
  [format "%-22s %d" "cells added" [dict size $new_cells]] \
  [format "%-22s %d" "flops added" [llength [dict get $records flop]]] \
  [format "%-22s %d" "connections" [llength [dict get $records conn]]] \
  [format "%-22s %d" "pins moved" [llength [dict get $records move]]] \
  [format "%-22s %d" "cells removed" [llength [dict get $records remove]]] \
  [format "%-22s %d" "scan chains closed" $closed_chains] \
  [format "%-22s %d" "nets created" $nets_created] \
  [format "%-22s %d" "nets removed" $nets_removed] \
  [format "%-22s %d" "cells without anchor" $unanchored]]
set summary [open $report_dir/apply.rpt w]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]

save_step apply
