source flow/settings.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set report_dir $flow_dir/spares
file mkdir $report_dir

# SPARE CELLS
# A metal-only change after tapeout can only rewire cells that are already on the die, so clusters of spare
# gates and scan flops are spread over the standard-cell rows before placement and fixed there. The library
# has no multiplexer cell: AO22 with a spare inverter on the select serves as one.
set cluster {
  tie_hi TIEHIx1_ASAP7_75t_R
  tie_lo TIELOx1_ASAP7_75t_R
  inv0   INVx2_ASAP7_75t_R
  inv1   INVx2_ASAP7_75t_R
  buf0   BUFx2_ASAP7_75t_R
  nand0  NAND2x1_ASAP7_75t_R
  nand1  NAND2x1_ASAP7_75t_R
  nor0   NOR2x1_ASAP7_75t_R
  nor1   NOR2x1_ASAP7_75t_R
  mux0   AO22x1_ASAP7_75t_R
  flop0  SDFHx1_ASAP7_75t_R
  flop1  SDFHx1_ASAP7_75t_R
}
setting spare_share 0.01

set logic_cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    incr logic_cells
  }
}
set cluster_count [expr {int(ceil($spare_share * $logic_cells / ([llength $cluster] / 2)))}]

# FREE ROW AREA
# Rows already stop short of the macros. The soft blockages in front of the macro pins and a strip along the
# core edge, where the port buffers go, are kept clear too.
set core [$block getCoreArea]
set keep_out {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set edge_clearance [ord::microns_to_dbu 4.0]

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

set row_area 0.0
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
  lappend rows $row
}

# CLUSTER SITES
# A square grid whose pitch gives the wanted number of clusters over the free row area, each cluster in one
# row at the grid point, or in the nearest row piece with room for it.
set pitch [ord::microns_to_dbu [expr {sqrt($row_area / $cluster_count)}]]
set occupied [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced] || [$inst isFixed]} {
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc cluster_width {} {
  set width 0
  foreach {role master_name} $::cluster {
    incr width [[$::db findMaster $master_name] getWidth]
  }
  return $width
}
set width [cluster_width]

proc free_at {row x} {
  set box [$row getBBox]
  set candidate [list $x [$box yMin] [expr {$x + $::width}] [$box yMax]]
  if {$x < [$box xMin] || $x + $::width > [$box xMax]} {
    return 0
  }
  if {$x < [$::core xMin] + $::edge_clearance || $x + $::width > [$::core xMax] - $::edge_clearance} {
    return 0
  }
  foreach area $::keep_out {
    if {[overlaps $candidate $area]} {
      return 0
    }
  }
  if {[dict exists $::occupied [$box yMin]]} {
    foreach span [dict get $::occupied [$box yMin]] {
      lassign $span x0 x1
      if {$x < $x1 && $x0 < $x + $::width} {
        return 0
      }
    }
  }
  return 1
}

proc place_cluster {tx ty} {
  set site [[lindex $::rows 0] getSpacing]
  set best {}
  foreach row $::rows {
    set box [$row getBBox]
    set dy [expr {abs([$box yMin] - $ty)}]
    if {$dy > $::pitch / 3} continue
    set origin [$box xMin]
    set start [expr {$origin + (($tx - $origin) / $site) * $site}]
    for {set step 0} {$step * $site < $::pitch / 3} {incr step} {
      foreach x [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        if {[free_at $row $x]} {
          set cost [expr {$dy + abs($x - $tx)}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $row $x]
          }
          break
        }
      }
      if {$best ne "" && $step * $site > [lindex $best 0]} break
    }
  }
  return $best
}

# CELLS AND TIES
# Every gate input is tied low through the cluster's own tie cell, and outputs stay open. A flop gets D tied
# low, its clock pin on core_clk, which the tree builder then hangs on the nearest leaf, and scan enable;
# the scan stitch puts it on its strip's chain like any other flop.
set clock_net [[$block findBTerm core_clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set report [open $report_dir/spares.rpt w]
set placed 0
set index 0
for {set ty [expr {[$core yMin] + $pitch / 2}]} {$ty < [$core yMax]} {incr ty $pitch} {
  for {set tx [expr {[$core xMin] + $pitch / 2}]} {$tx < [$core xMax]} {incr tx $pitch} {
    set spot [place_cluster $tx $ty]
    if {$spot eq ""} continue
    lassign $spot cost row x
    set y [[$row getBBox] yMin]
    set name [format spare%03d $index]
    set tie_hi [odb::dbNet_create $block ${name}_high]
    set tie_lo [odb::dbNet_create $block ${name}_low]
    foreach {role master_name} $cluster {
      set inst [odb::dbInst_create $block [$db findMaster $master_name] ${name}_$role]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr x [[$inst getMaster] getWidth]
      switch -glob $role {
        tie_hi { [$inst findITerm H] connect $tie_hi }
        tie_lo { [$inst findITerm L] connect $tie_lo }
        flop* {
          [$inst findITerm D] connect $tie_lo
          [$inst findITerm SE] connect $scan_enable
          [$inst findITerm CLK] connect $clock_net
        }
        default {
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
              $iterm connect $tie_lo
            }
          }
        }
      }
      incr placed
    }
    dict lappend occupied $y [list [expr {$x - $width}] $x]
    puts $report [format "%s %9.3f %9.3f" $name [ord::dbu_to_microns [expr {$x - $width}]] [ord::dbu_to_microns $y]]
    incr index
  }
}
close $report
puts "spare clusters: $index of $cluster_count wanted, $placed cells, pitch [format %.1f [ord::dbu_to_microns $pitch]] um"

# The tie-high cell stays on every cluster for changes that need a one.
global_connect
save_step spares
