source [file join [file dirname [info script]] lib.tcl]

# KEEP-OUTS
# Every macro needs a placement blockage along its pin edge, and no logic cell may lie within the rows'
# halo around it. Taps and endcaps are placed at the row ends by design.
proc pin_side {inst} {
  set box [$inst getBBox]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr count
  }
  if {!$count} {
    return none
  }
  set dx [expr {($sum_x / $count - ([$box xMin] + [$box xMax]) / 2.0) / [$box dx]}]
  set dy [expr {($sum_y / $count - ([$box yMin] + [$box yMax]) / 2.0) / [$box dy]}]
  if {abs($dx) >= abs($dy)} {
    return [expr {$dx > 0 ? "east" : "west"}]
  }
  return [expr {$dy > 0 ? "north" : "south"}]
}

proc overlap {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
        [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc box_list {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc grow {box x y} {
  lassign $box x0 y0 x1 y1
  list [expr {$x0 - $x}] [expr {$y0 - $y}] [expr {$x1 + $x}] [expr {$y1 + $y}]
}

# The blockage that lines a macro's pin edge over at least 90% of that edge
proc pin_blockage {block inst side} {
  lassign [box_list [$inst getBBox]] x0 y0 x1 y1
  set touch [ord::microns_to_dbu 0.01]
  foreach blockage [$block getBlockages] {
    lassign [box_list [$blockage getBBox]] b0 c0 b1 c1
    switch $side {
      east    { set adjoins [expr {abs($b0 - $x1) <= $touch && $b1 > $x1}] }
      west    { set adjoins [expr {abs($b1 - $x0) <= $touch && $b0 < $x0}] }
      north   { set adjoins [expr {abs($c0 - $y1) <= $touch && $c1 > $y1}] }
      south   { set adjoins [expr {abs($c1 - $y0) <= $touch && $c0 < $y0}] }
      default { return "" }
    }
    if {$side in {east west}} {
      set cover [expr {min($c1, $y1) - max($c0, $y0)}]
      set edge [expr {$y1 - $y0}]
    } else {
      set cover [expr {min($b1, $x1) - max($b0, $x0)}]
      set edge [expr {$x1 - $x0}]
    }
    if {$adjoins && $cover >= 0.9 * $edge} {
      return $blockage
    }
  }
  return ""
}

proc check_keepouts {block macros} {
  # Each release's floorplan script has its own copy of the command, and the copies must agree.
  set halo_line [lsort -unique [lmap entry [flow_lines {^\s*tapcell\s.*-halo_width_x}] {lindex $entry 1}]]
  if {[llength $halo_line] != 1 ||
      ![regexp -- {-halo_width_x\s+([0-9.]+)} [lindex $halo_line 0] -> halo_x] ||
      ![regexp -- {-halo_width_y\s+([0-9.]+)} [lindex $halo_line 0] -> halo_y]} {
    fail "keep-outs" "cannot read the macro halo from one tapcell command in [flow_dir]"
    return
  }
  set halo_x [ord::microns_to_dbu $halo_x]
  set halo_y [ord::microns_to_dbu $halo_y]

  set zones {}
  set missing {}
  foreach inst $macros {
    lappend zones [list [$inst getName] [grow [box_list [$inst getBBox]] $halo_x $halo_y]]
    set blockage [pin_blockage $block $inst [pin_side $inst]]
    if {$blockage eq ""} {
      lappend missing [$inst getName]
    } else {
      lappend zones [list "[$inst getName] blockage" [box_list [$blockage getBBox]]]
    }
  }
  set crowded {}
  foreach row [$block getRows] {
    set box [box_list [$row getBBox]]
    foreach zone $zones {
      if {![string match "* blockage" [lindex $zone 0]] && [overlap $box [lindex $zone 1]]} {
        lappend crowded "[$row getName] at [lindex $zone 0]"
        break
      }
    }
  }
  judge "macro halos" [expr {![llength $crowded]}] [expr {[llength $crowded] ?
    "[llength $crowded] rows reach into a halo: [join [lrange $crowded 0 2] {; }]" :
    [format "rows stop %.2f um beside and %.2f um above and below every macro" [um $halo_x] [um $halo_y]]}]

  judge "macro blockages" [expr {![llength $missing]}] [expr {[llength $missing] ?
    "[llength $missing] of [llength $macros] macros have no blockage on their pin edge: [join [lrange $missing 0 4] {, }]" :
    "each of [llength $macros] macros has a blockage along its pin edge"}]

  # The pin-edge blockages are soft: they keep global placement back, and legalization and repair may use
  # them for the buffers that the SRAM pins need. Only the halos are hard keep-outs.
  set intruders {}
  set soft 0
  foreach inst [$block getInsts] {
    if {[cell_kind [$inst getMaster]] ne "standard" || ![$inst isPlaced]} continue
    set box [box_list [$inst getBBox]]
    foreach zone $zones {
      if {[overlap $box [lindex $zone 1]]} {
        if {[string match "* blockage" [lindex $zone 0]]} {
          incr soft
        } else {
          lappend intruders "[$inst getName] in [lindex $zone 0]"
        }
        break
      }
    }
  }
  puts "note: $soft cells placed in the soft pin-edge blockages"
  judge "keep-outs" [expr {![llength $intruders]}] [expr {[llength $intruders] ?
    "[llength $intruders] cells inside a macro's halo: [join [lrange $intruders 0 2] {; }]" :
    [format "no cell within %.2f/%.2f um of a macro" [um $halo_x] [um $halo_y]]}]
}

# MACRO ORIENTATION
# A memory with more than one macro stands in facing pairs: the nearest macro on the side its pins face
# must face back across the channel between them. A single macro has no partner.
proc check_macro_pairs {macros} {
  set sides [dict create]
  set per_master [dict create]
  foreach inst $macros {
    dict set sides $inst [pin_side $inst]
    dict incr per_master [[$inst getMaster] getName]
  }
  set opposite {east west west east north south south north}
  set bad {}
  set pairs 0
  set orients [dict create]
  foreach inst $macros {
    dict incr orients [$inst getOrient]
    set side [dict get $sides $inst]
    if {$side eq "none"} {
      lappend bad "[$inst getName] has no signal pins"
      continue
    }
    if {[dict get $per_master [[$inst getMaster] getName]] < 2} continue
    lassign [box_list [$inst getBBox]] x0 y0 x1 y1
    set partner ""
    set best ""
    foreach other $macros {
      if {$other eq $inst} continue
      lassign [box_list [$other getBBox]] u0 v0 u1 v1
      switch $side {
        east  { set gap [expr {$u0 - $x1}] }
        west  { set gap [expr {$x0 - $u1}] }
        north { set gap [expr {$v0 - $y1}] }
        south { set gap [expr {$y0 - $v1}] }
      }
      if {$side in {east west}} {
        set shared [expr {min($v1, $y1) - max($v0, $y0)}]
        set span [expr {$y1 - $y0}]
      } else {
        set shared [expr {min($u1, $x1) - max($u0, $x0)}]
        set span [expr {$x1 - $x0}]
      }
      if {$gap < 0 || $shared < 0.5 * $span} continue
      if {$best eq "" || $gap < $best} {
        set best $gap
        set partner $other
      }
    }
    if {$partner eq ""} {
      lappend bad "[$inst getName] ([$inst getOrient]) faces $side with no macro across"
    } elseif {[dict get $sides $partner] ne [dict get $opposite $side]} {
      lappend bad "[$inst getName] ([$inst getOrient]) faces $side, [$partner getName] ([$partner getOrient]) faces [dict get $sides $partner]"
    } elseif {$best == 0} {
      lappend bad "[$inst getName] abuts [$partner getName] with no channel"
    } else {
      incr pairs
    }
  }
  set summary [join [lmap {orient count} $orients {format "%s %d" $orient $count}] {, }]
  judge "macro pairs" [expr {![llength $bad]}] [expr {[llength $bad] ?
    "[llength $bad] macros not facing a partner: [join [lrange $bad 0 3] {; }]" :
    "[expr {$pairs / 2}] facing pairs ($summary)"}]
}

# PIN SIDES
# Each port group on its edge, the lanes in the north half of the west edge and PHY transmit in the south half.
proc port_edge {block bterm} {
  set die [$block getDieArea]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] in {NONE UNPLACED}} continue
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  if {![llength $boxes]} {
    return [list unplaced 0]
  }
  set box [lindex $boxes 0]
  set middle [expr {([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]}]
  if {[$box xMin] <= [$die xMin]} {
    return [list west $middle]
  }
  if {[$box xMax] >= [$die xMax]} {
    return [list east $middle]
  }
  if {[$box yMax] >= [$die yMax]} {
    return [list north $middle]
  }
  if {[$box yMin] <= [$die yMin]} {
    return [list south $middle]
  }
  return [list inside $middle]
}

proc check_pin_sides {block} {
  set half [expr {[[$block getDieArea] dy] / 2.0}]
  # pattern, edge, half of that edge (any, north, south)
  set rules {
    rx_*      west  north
    phy_tx_*  west  south
    fab_*     east  any
    apb_*     north any
    core_clk  north any
    core_rst_n north any
    scan_*    north any
  }
  set counts [dict create]
  set bad {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set rule ""
    foreach {pattern edge part} $rules {
      if {[string match $pattern $name]} {
        set rule [list $pattern $edge $part]
        break
      }
    }
    if {$rule eq ""} {
      lappend bad "$name belongs to no port group"
      continue
    }
    lassign $rule pattern edge part
    lassign [port_edge $block $bterm] found middle
    if {$found ne $edge} {
      lappend bad "$name on $found, not $edge"
    } elseif {$part eq "north" && $middle < $half} {
      lappend bad "$name in the south half of the $edge edge"
    } elseif {$part eq "south" && $middle > $half} {
      lappend bad "$name in the north half of the $edge edge"
    } else {
      dict incr counts $pattern
    }
  }
  set summary [join [lmap {pattern count} $counts {format "%s %d" $pattern $count}] {, }]
  judge "pin sides" [expr {![llength $bad] && [dict size $counts]}] [expr {[llength $bad] ?
    "[llength $bad] ports misplaced: [join [lrange $bad 0 4] {; }]" : "every port on its edge ($summary)"}]
}

# SCAN CHAINS
# The clock port behind a clock pin, through clock buffers, inverters and gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# First stage of a synchronizer (lnk_sync, lnk_reset_sync): a stage1 flop beside its stage2
proc sync_first_stage {block inst} {
  if {![regexp {^(.*)\.stage1((\\?\[[0-9]+\\?\])?)(\$.*)?$} [$inst getName] -> prefix bit]} {
    return 0
  }
  foreach candidate [$block getInsts] {
    if {[string first "$prefix.stage2" [$candidate getName]] == 0} {
      return 1
    }
  }
  return 0
}

proc check_scan_chains {block} {
  set chain_count 13
  set expected [dict create core_clk 8 rx_clk0 1 rx_clk1 1 rx_clk2 1 rx_clk3 1 apb_clk 1]
  set scan_flops [dict create]
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} {
      dict set scan_flops $inst 0
    }
  }
  if {![dict size $scan_flops]} {
    fail "scan chains" "no scan flops in the design"
    return
  }

  set domains [dict create]
  set bad {}
  set lengths {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {[catch {trace_chain $block $chain} traced]} {
      lappend bad $traced
      continue
    }
    set flops [lindex $traced 0]
    set shared {}
    foreach inst $flops {
      if {![dict exists $scan_flops $inst] || [dict get $scan_flops $inst]} {
        lappend shared [$inst getName]
      }
      dict set scan_flops $inst 1
    }
    if {[llength $shared]} {
      lappend bad "chain $chain shares [llength $shared] flops with another chain"
    }

    set clocks [lsort -unique [lmap inst $flops {clock_source [$inst findITerm CLK]}]]
    if {[llength $clocks] != 1 || [lindex $clocks 0] eq ""} {
      lappend bad "chain $chain spans clocks {[join $clocks {, }]}"
      continue
    }
    dict incr domains [lindex $clocks 0]
    lappend lengths "$chain:[lindex $clocks 0]:[llength $flops]"
    if {![llength $flops]} {
      lappend bad "chain $chain holds no flop"
    } elseif {[sync_first_stage $block [lindex $flops end]]} {
      lappend bad "chain $chain ends on synchronizer stage [[lindex $flops end] getName]"
    }
  }

  set left_out [llength [lmap {inst used} $scan_flops {expr {$used ? [continue] : $inst}}]]
  if {$left_out} {
    lappend bad "$left_out scan flops on no chain"
  }
  dict for {clock count} $expected {
    set found [expr {[dict exists $domains $clock] ? [dict get $domains $clock] : 0}]
    if {$found != $count} {
      lappend bad "$found chains in $clock, $count expected"
    }
  }
  foreach clock [dict keys $domains] {
    if {![dict exists $expected $clock]} {
      lappend bad "chain in unexpected domain $clock"
    }
  }
  judge "scan chains" [expr {![llength $bad]}] [expr {[llength $bad] ?
    "[join [lrange $bad 0 5] {; }]" :
    "$chain_count chains over [dict size $scan_flops] flops (chain:clock:length [join $lengths { }])"}]
}

# ROUTING LAYERS
# Signals and clocks within M1 to M7 in every set_routing_layers of the flow and in the database, the power
# mesh on M8 and M9, and no port pin above M7.
proc layer_number {name} {
  if {![regexp {^M([0-9]+)$} $name -> number]} {
    error "unknown layer $name"
  }
  return $number
}

proc check_routing_layers {block} {
  set top_signal 7
  set settings [flow_lines {^\s*set_routing_layers\s}]
  set bad {}
  foreach entry $settings {
    lassign $entry file line
    set ranges [regexp -all -inline -- {-(?:signal|clock)\s+M([0-9]+)-M([0-9]+)} $line]
    if {![llength $ranges]} {
      lappend bad "$file: cannot read '$line'"
    }
    foreach {all low high} $ranges {
      if {$high > $top_signal || $low < 1} {
        lappend bad "$file: $line"
      }
    }
  }
  if {![llength $settings]} {
    lappend bad "no set_routing_layers in [flow_dir]"
  }
  # A DEF carries no routing layer setting, only a database does.
  set high [$block getMaxRoutingLayer]
  set origin "the database"
  if {[string match *.def* $::env(INPUT)] && $high <= 0} {
    set origin "the DEF (no setting)"
  } elseif {$high <= 0 || $high > $top_signal} {
    lappend bad "database top routing layer $high"
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[layer_number [[$box getTechLayer] getName]] > $top_signal} {
          lappend bad "port [$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  judge "signal layers" [expr {![llength $bad]}] [expr {[llength $bad] ?
    [join [lrange $bad 0 4] {; }] : "[llength $settings] flow settings and $origin keep signals on M1 to M$top_signal"}]

  set stripes [lsort -unique [lmap entry [flow_lines {^\s*add_pdn_stripe\s}] {
    regexp -- {-layer\s+(M[0-9]+)} [lindex $entry 1] -> layer
    set layer
  }]]
  set bad {}
  foreach layer {M8 M9} {
    if {$layer ni $stripes} {
      lappend bad "no $layer stripe in the flow"
    }
  }
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      lappend bad "no $name net"
      continue
    }
    set layers {}
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          lappend layers [[$wire getTechLayer] getName]
        }
      }
    }
    foreach layer {M8 M9} {
      if {$layer ni $layers} {
        lappend bad "$name has no $layer wires"
      }
    }
  }
  judge "power layers" [expr {![llength $bad]}] [expr {[llength $bad] ?
    [join $bad {; }] : "mesh on M8 and M9 for VDD and VSS (flow stripes: [join $stripes { }])"}]
}

# CHECKS
run_checks check_floorplan {
  set block [load_design]
  puts "check_floorplan: [$block getName] from $env(INPUT), flow settings from [flow_dir]"
  set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
  if {![llength $macros]} {
    error "no macros in the design"
  }

  check_utilization $block
  check_outline $block
  check_keepouts $block $macros
  check_macro_pairs $macros
  check_pin_sides $block
  check_scan_chains $block
  check_routing_layers $block
}
