set corners {slow fast}
set ::clock_tree_built 1
source flow/settings.tcl
source flow/busy_limit_lib.tcl

set block [ord::get_db_block]
set report_dir $flow_dir/reports
file mkdir $report_dir
set records [read_patch $env(PATCH)]
set new_cells [patch_cells $records]
set lines {}

# SIZE OF THE CHANGE
# Counted against the routed 1.0 layout, fillers left out.
set base [read_state $flow_dir/base_cells.txt]
set added 0
set resized 0
set moved {}
set present [dict create]
foreach inst [$block getInsts] {
  if {[is_filler $inst]} continue
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $base $name]} {
    incr added
    continue
  }
  lassign [dict get $base $name] master x y orient
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  lassign [$inst getLocation] x_now y_now
  if {[list $x $y $orient] ne [list $x_now $y_now [$inst getOrient]]} {
    lappend moved [format "%-60s %-26s %6.3f um" $name $master [ord::dbu_to_microns [expr {abs($x_now - $x) + abs($y_now - $y)}]]]
  }
}
set handle [open $report_dir/moved_cells.rpt w]
puts $handle [join $moved \n]
close $handle
set removed 0
foreach name [dict keys $base] {
  if {![dict exists $present $name]} {
    incr removed
  }
}

set rerouted [dict create]
foreach path [list $flow_dir/route/nets.txt $flow_dir/repair/nets.txt] {
  set handle [open $path]
  foreach name [split [read -nonewline $handle] \n] {
    if {$name ne ""} {
      dict set rerouted $name 1
    }
  }
  close $handle
}

set handle [open $report_dir/displacement.rpt]
regexp -line {^displacement \(um\)\s+(.*)$} [read $handle] -> displacement
close $handle

lappend lines "Size of the change against the routed 1.0 layout" ""
foreach {label value} [list \
    "cells added" "$added ([llength $new_cells] of the patch, [expr {$added - [llength $new_cells]}] of the repair)" \
    "cells removed" $removed \
    "cells resized" $resized \
    "cells of 1.0 moved" [llength $moved] \
    "flops added" [llength [dict get $records flop]] \
    "pins moved by the patch" [llength [dict get $records move]] \
    "nets routed again" [dict size $rerouted] \
    "placement displacement" "$displacement (patch cells, from their first places)"] {
  lappend lines [format "  %-26s %s" $label $value]
}

# PATHS THROUGH THE PATCH
# The final stage's SPEF of each corner serves both modes.
set scenes [define_modes]
foreach scene $scenes {
  read_spef -corner $scene $flow_dir/$env(TOP)_[expr {[string match *fast $scene] ? "fast" : "slow"}].spef
}
read_constraints
report_patch_paths $report_dir/patch_paths_final.rpt $scenes $new_cells

proc read_patch_paths {path} {
  set found [dict create]
  set handle [open $path]
  gets $handle
  while {[gets $handle line] >= 0} {
    if {[regexp {^(\S+)\s+(\S+)\s+(\S+)\s*(.*)$} $line -> scene check slack ends]} {
      dict set found "$scene $check" [list $slack $ends]
    }
  }
  close $handle
  return $found
}
set before [read_patch_paths $flow_dir/repair/patch_paths_before.rpt]
set after [read_patch_paths $report_dir/patch_paths_final.rpt]

lappend lines "" "Worst paths through the patch (ps), routed before repair and final after it" ""
lappend lines [format "  %-10s %-5s %9s %9s  %s" scene check before after "worst path after"]
foreach scene $scenes {
  foreach check {setup hold} {
    lassign [dict get $before "$scene $check"] slack_before
    lassign [dict get $after "$scene $check"] slack_after ends
    lappend lines [format "  %-10s %-5s %9s %9s  %s" $scene $check $slack_before $slack_after $ends]
  }
}

# WHOLE LAYOUT
# The repair stage's summary of the routed patch, and the final stage's of the layout after repair.
proc file_lines {path} {
  set handle [open $path]
  set text [read -nonewline $handle]
  close $handle
  split $text \n
}
lappend lines "" "Whole layout, routed before repair" ""
foreach line [file_lines $flow_dir/repair/summary_before.rpt] {
  lappend lines "  $line"
}
lappend lines "" "Whole layout, final" ""
foreach mode {func shift} {
  foreach line [file_lines $flow_dir/final/summary_$mode.rpt] {
    lappend lines "  $line"
  }
}

# CLOCK ARRIVALS OF THE NEW FLOPS
# Midway between early and late, as the clock tree figures of the final stage are given.
lappend lines "" "Clock arrival at the new flops (ps)" ""
foreach scene {slow fast} {
  set arrivals {}
  foreach record [dict get $records flop] {
    lassign $record name clock
    set pin [get_pins -of_objects [get_cells [escaped_name $name]] -filter "name == CLK"]
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
      lappend arrivals [expr {($early + $late) / 2}]
    }
  }
  if {[llength $arrivals]} {
    lappend lines [format "  %-5s %d flops, %.1f to %.1f" $scene [llength $arrivals] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
}

set handle [open $report_dir/change.rpt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
