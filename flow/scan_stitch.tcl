source flow/settings.tcl

set block [ord::get_db_block]

# CLOCK DOMAINS
# A flop's domain is the clock port behind its clock pin, through clock gates and buffers.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} break
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# Chains 0 to 7 share core_clk, chain 8 + i is lane i's, chain 12 is apb_clk's.
set chains_of [dict create core_clk {0 1 2 3 4 5 6 7} rx_clk0 8 rx_clk1 9 rx_clk2 10 rx_clk3 11 apb_clk 12]

set flops [dict create]
foreach inst [instances_of SDFH*] {
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $chains_of $port]} {
    error "[$inst getName] is clocked from '$port', which has no chain"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $port [list $x $y $inst]
}

# ORDER BY LOCATION
# A domain's flops are cut into strips of equal count from west to east, one strip a chain. Within a strip a
# snake runs through bands 10 um high from north to south, and the chain takes every other flop on the way
# down and the rest on the way back, so that both of its ends lie near the scan ports on the north edge.
proc strips {entries count} {
  set sorted [lsort -integer -index 0 $entries]
  set total [llength $sorted]
  set result {}
  for {set part 0} {$part < $count} {incr part} {
    lappend result [lrange $sorted [expr {$total * $part / $count}] [expr {$total * ($part + 1) / $count - 1}]]
  }
  return $result
}

proc snake {entries} {
  set band [ord::microns_to_dbu 10.0]
  set keyed [lmap entry $entries {
    lassign $entry x y inst
    set row [expr {-($y / $band)}]
    list $row [expr {$row % 2 ? -$x : $x}] $inst
  }]
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}

proc down_and_up {ordered} {
  set down {}
  set up {}
  foreach {even odd} $ordered {
    lappend down $even
    if {$odd ne ""} {
      set up [linsert $up 0 $odd]
    }
  }
  concat $down $up
}

# A chain must not end on a synchronizer's first stage: the last flop that is not one moves to the end.
proc unload_safely {chain} {
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match {*_sync.stage1*} [[lindex $chain $index] getName]]} break
  }
  if {$index < 0 || $index == $last} {
    return $chain
  }
  set keep [lindex $chain $index]
  concat [lreplace $chain $index $index] [list $keep]
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# The scan output was tied low in the RTL: its tie cell goes, and the port takes the chain's last output.
proc drive_scan_out {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
      foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} {
          odb::dbInst_destroy $inst
        }
      }
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
}

# STITCH
set lengths {}
dict for {port chain_numbers} $chains_of {
  if {![dict exists $flops $port]} continue
  foreach chain_number $chain_numbers strip [strips [dict get $flops $port] [llength $chain_numbers]] {
    set chain [unload_safely [down_and_up [snake $strip]]]
    set previous [port_net scan_in\[$chain_number\]]
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst QN]
    }
    drive_scan_out scan_out\[$chain_number\] $previous
    lappend lengths "$chain_number:[llength $chain]"
  }
}
puts "scan chains (chain:flops): $lengths"

# SCAN ENABLE TREE
# scan_en reaches every scan flop: each 40 um tile of sinks gets its own buffer at the sinks' centre, fed from
# the port, and repair later sizes the buffers and the net from the port. Buffers that placement had put on
# the net are taken out first.
set enable_net [port_net scan_en]
set tile [ord::microns_to_dbu 40.0]
set tiles [dict create]
set old_nets [dict create]
foreach inst [instances_of SDFH*] {
  set iterm [$inst findITerm SE]
  set net [$iterm getNet]
  if {$net ne "NULL" && $net ne $enable_net} {
    dict set old_nets [$net getName] $net
  }
  $iterm disconnect
  lassign [$inst getLocation] x y
  dict lappend tiles "[expr {$x / $tile}],[expr {$y / $tile}]" $iterm
}

# a buffer chain left without loads goes, back to the port
while {[dict size $old_nets]} {
  set next [dict create]
  dict for {name net} $old_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$loads || $driver eq "" || [llength [$net getBTerms]]} continue
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if {$input ne "NULL" && $input ne $enable_net} {
      dict set next [$input getName] $input
    }
  }
  set old_nets $next
}

set buffer_master [[ord::get_db] findMaster $buffer_cell]
set index 0
dict for {key sinks} $tiles {
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_enable_buffer_$index]
  set net [odb::dbNet_create $block scan_enable_$index]
  [$buffer findITerm A] connect $enable_net
  [$buffer findITerm Y] connect $net
  foreach iterm $sinks {
    $iterm connect $net
  }
  $buffer setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
  $buffer setPlacementStatus PLACED
  incr index
}
puts "scan enable buffers: $index"

global_connect
save_step scan_stitch
