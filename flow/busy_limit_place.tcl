source flow/settings.tcl
source flow/busy_limit_lib.tcl

set block [ord::get_db_block]
set report_dir $flow_dir/reports
file mkdir $report_dir
set new_cells [patch_cells [read_patch $env(PATCH)]]

# The 1.0 fillers go, so that new cells find free sites. The repair stage fills the rows again.
remove_fillers

set start [dict create]
foreach name $new_cells {
  dict set start $name [[$block findInst $name] getLocation]
}

# PLACEMENT
# Every cell of 1.0 is locked for the placers and released after them, so only the patch moves. Left at
# the centres of their nets, the patch's cells piled up in the middle of the table, and detailed routing
# there stalled with about 400 violations where more nets than tracks met. An incremental global placement
# of the patch alone spreads it around its logic first; the target density lies a little above the core's
# 66% so that the new cells share out the free sites near their nets. A free site on each side of a new
# cell leaves its pins room: without it the route of the patch left 370 markers after its first call.
set locked {}
set before [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]]} continue
  dict set before [$inst getName] [$inst getLocation]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -instances [lmap name $new_cells {$block findInst $name}] -left 1 -right 1
global_placement -incremental -density 0.75 -routability_driven -keep_resize_below_overflow 0
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# DISPLACEMENT
set moved_old 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] ne [$inst getLocation]} {
    incr moved_old
  }
}
if {$moved_old} {
  error "$moved_old cells of 1.0 moved in legalization"
}

set rows {}
foreach name $new_cells {
  lassign [dict get $start $name] x0 y0
  lassign [[$block findInst $name] getLocation] x1 y1
  lappend rows [list $name [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]]
}
set rows [lsort -real -decreasing -index 1 $rows]
set values [lmap row $rows {lindex $row 1}]
set handle [open $report_dir/displacement.rpt w]
puts $handle [format "cells placed        %d" [llength $rows]]
puts $handle [format "cells of 1.0 moved  %d" $moved_old]
if {[llength $values]} {
  puts $handle [format "displacement (um)   mean %.2f, median %.2f, largest %.2f, total %.1f" \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values [expr {[llength $values] / 2}]] \
    [lindex $values 0] [tcl::mathop::+ {*}$values]]
}
puts $handle ""
puts $handle [format "%-64s %10s" cell "moved (um)"]
foreach row [lrange $rows 0 19] {
  puts $handle [format "%-64s %10.2f" {*}$row]
}
close $handle

save_step place
