source flow/settings.tcl
source flow/busy_limit_lib.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set report_dir $flow_dir/reports
file mkdir $report_dir
set records [read_patch $env(PATCH)]

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# SCAN FLOPS
# As in the scan swap of 1.0: a DFFHQN becomes the SDFH of the same drive and threshold, rebuilt under its
# own name because the pin lists differ. Both give QN, so the function keeps its polarity. Other flops (the
# synchronizers' DFFASRHQN) have no scan twin and stay as they are.
set new_flops {}
set unscanned {}
foreach record [dict get $records flop] {
  lassign $record name clock
  set name [escaped_name $name]
  set inst [$block findInst $name]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(.+)$} [[$inst getMaster] getName] -> drive flavor]} {
    lappend unscanned $name
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set location [$inst getLocation]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor] $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  $scan setLocation {*}$location
  $scan setPlacementStatus PLACED
  lappend new_flops [list $scan $clock]
}
puts "scan flops added: [llength $new_flops], flops without a scan twin: [llength $unscanned]"

# CLOCK DOMAINS
# A clock pin's domain is the port behind it, through buffers and inverters; a clock gate on the way marks
# it gated.
proc clock_source {net} {
  set gated 0
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gated]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gated 1
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return [list "" $gated]
}

# SCAN CHAINS AS BUILT
# Each link runs from a chain element (the scan input port or a flop) to the next scan input or the scan
# output port, through the hold buffers that repair put on the way. A new flop goes into the link of its
# clock's chains where it lengthens the path least: its scan input takes the net at the link's far end, and
# the far end takes the new flop's output.
proc chain_ends {net} {
  set ends {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend ends $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend ends $iterm
    } elseif {[is_repeater $inst] && [[output_of $inst] getNet] ne "NULL"} {
      lappend ends {*}[chain_ends [[output_of $inst] getNet]]
    }
  }
  return $ends
}

proc bterm_point {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc term_point {term} {
  if {[string match *dbBTerm* $term]} {
    return [bterm_point $term]
  }
  center [$term getInst]
}

set links {}
set chain_lengths [dict create]
set chain_clock [dict create]
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set from [$block findBTerm "scan_in\[$chain\]"]
  set net [$from getNet]
  set length 0
  while {1} {
    set ends [chain_ends $net]
    if {[llength $ends] != 1} {
      error "chain $chain forks or stops after $length flops"
    }
    set end [lindex $ends 0]
    lappend links [list $chain [term_point $from] [term_point $end] $end]
    if {[string match *dbBTerm* $end]} break
    set from $end
    set flop [$end getInst]
    if {$length == 0} {
      dict set chain_clock $chain [lindex [clock_source [[$flop findITerm CLK] getNet]] 0]
    }
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  dict set chain_lengths $chain $length
}
puts "scan chains: [dict size $chain_lengths], links: [llength $links]"

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_QN"]
  }
  $iterm getNet
}

# A chain never ends on a synchronizer's first stage, so such a flop stays out of the last link.
set stitched {}
foreach entry $new_flops {
  lassign $entry flop clock
  set point [center $flop]
  set best ""
  set best_cost ""
  set index 0
  foreach link $links {
    lassign $link chain from_point to_point end
    if {[dict exists $chain_clock $chain] && [dict get $chain_clock $chain] eq $clock
        && !([string match *dbBTerm* $end] && [string match {*_sync.stage1*} [$flop getName]])} {
      set cost [expr {[distance $from_point $point] + [distance $point $to_point] - [distance $from_point $to_point]}]
      if {$best eq "" || $cost < $best_cost} {
        set best $index
        set best_cost $cost
      }
    }
    incr index
  }
  if {$best eq ""} {
    error "no scan chain of $clock for [$flop getName]"
  }
  lassign [lindex $links $best] chain from_point to_point end
  set scan_input [$flop findITerm SI]
  $scan_input connect [$end getNet]
  $end disconnect
  $end connect [output_net $flop]
  set links [lreplace $links $best $best [list $chain $from_point $point $scan_input] [list $chain $point $to_point $end]]
  dict incr chain_lengths $chain
  lappend stitched [list [$flop getName] $chain [ord::dbu_to_microns $best_cost]]
}

# SCAN ENABLE
# Each new flop takes the scan enable net of the nearest scan flop of 1.0, so it joins that flop's branch of
# the enable tree.
set new_names [dict create]
foreach entry $new_flops {
  dict set new_names [[lindex $entry 0] getName] 1
}
set enable_sinks {}
foreach inst [instances_of SDFH*] {
  if {[dict exists $new_names [$inst getName]]} continue
  lappend enable_sinks [list [center $inst] [[$inst findITerm SE] getNet]]
}
foreach entry $new_flops {
  set flop [lindex $entry 0]
  set point [center $flop]
  set best ""
  foreach sink $enable_sinks {
    set gap [distance [lindex $sink 0] $point]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap [lindex $sink 1]]
    }
  }
  [$flop findITerm SE] connect [lindex $best 1]
}

# CLOCK LEAVES
# A leaf is a net that a clock tree buffer drives and that reaches register clock pins, on no clock gate
# and on no SRAM. The tree was built with leaves of at most 32 sinks, and a new flop takes the nearest leaf
# buffer of its clock that still has room.
set leaf_limit 32
set leaves [dict create]
foreach net [$block getNets] {
  set registers 0
  set sram 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ni {CLK clk}} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      incr sram
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
      incr registers
    }
  }
  if {!$registers || $sram} continue
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  lassign [clock_source $net] port gated
  if {$gated || $port eq ""} continue
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
    }
  }
  dict lappend leaves $port [list $net [center [$driver getInst]] $sinks]
}
dict for {port list} $leaves {
  puts "$port: [llength $list] leaves open to new flops"
}

set leaf_sinks [dict create]
set leaf_report {}
foreach entry $new_flops {
  lassign $entry flop clock
  set point [center $flop]
  set ranked [lsort -integer -index 0 [lmap leaf [dict get $leaves $clock] {
    list [distance [lindex $leaf 1] $point] {*}$leaf
  }]]
  set chosen ""
  foreach candidate $ranked {
    lassign $candidate gap net driver_point sinks
    set name [$net getName]
    if {![dict exists $leaf_sinks $name]} {
      dict set leaf_sinks $name $sinks
    }
    if {[dict get $leaf_sinks $name] < $leaf_limit} {
      set chosen $candidate
      break
    }
  }
  if {$chosen eq ""} {
    error "no leaf of $clock has room for [$flop getName]"
  }
  lassign $chosen gap net
  set clock_pin [$flop findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $net
  dict incr leaf_sinks [$net getName]
  lappend leaf_report [list [$flop getName] [$net getName] [ord::dbu_to_microns $gap] [dict get $leaf_sinks [$net getName]]]
}

foreach name $unscanned {
  set inst [$block findInst $name]
  set clock_pin [$inst findITerm CLK]
  puts "note: $name ([[$inst getMaster] getName]) has no scan twin and stays on [[$clock_pin getNet] getName]"
}

# Nothing of the patch may stay on a clock port's own net.
foreach port [dict keys $leaves] {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[$iterm isInputSignal] && [dict exists $new_names [[$iterm getInst] getName]]} {
      error "[[$iterm getInst] getName] is still on the $port port"
    }
  }
}

# REPORTS
set handle [open $report_dir/scan.rpt w]
puts $handle [format "%-6s %8s" chain flops]
dict for {chain length} $chain_lengths {
  puts $handle [format "%-6s %8d  %s" $chain $length [dict get $chain_clock $chain]]
}
puts $handle ""
puts $handle [format "%-60s %6s %12s" flop chain "detour (um)"]
foreach row [lsort -real -decreasing -index 2 $stitched] {
  puts $handle [format "%-60s %6d %12.1f" {*}$row]
}
close $handle

set handle [open $report_dir/clock_leaves.rpt w]
puts $handle [format "%-60s %-28s %10s %6s" flop leaf "gap (um)" sinks]
foreach row [lsort -real -decreasing -index 2 $leaf_report] {
  puts $handle [format "%-60s %-28s %10.1f %6d" {*}$row]
}
close $handle
set gaps [lmap row $leaf_report {lindex $row 2}]
if {[llength $gaps]} {
  puts [format "clock leaves: %d flops on %d leaves, gap to the leaf buffer %.1f um mean, %.1f um at most" \
    [llength $gaps] [llength [lsort -unique [lmap row $leaf_report {lindex $row 1}]]] \
    [expr {[tcl::mathop::+ {*}$gaps] / [llength $gaps]}] [tcl::mathfunc::max {*}$gaps]]
}

global_connect
save_step scan
