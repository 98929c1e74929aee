# CLOCK TREE FIGURES
# Latency of the rising edge at every register and SRAM clock pin of each clock, midway between early and
# late, per corner. Clock gates are left out: they are reached early on purpose and are no sinks.
proc clock_sink_latencies {clock corner} {
  set head "([get_name $clock] ^) r "
  set latencies {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[string match ICG* [get_property $cell ref_name]]} continue
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      lappend latencies [expr {($early + $late) / 2}] [string match fakeram* [get_property $cell ref_name]]
    }
  }
  return $latencies
}

proc report_clock_trees {file_name} {
  set report [open $file_name w]
  puts $report [format "%-9s %-6s %6s %9s %9s %9s %9s %12s" clock corner sinks min max mean skew "sram spread"]
  foreach clock [all_clocks] {
    foreach corner [lmap scene [sta::scenes] {$scene name}] {
      set values {}
      set sram_values {}
      foreach {latency is_macro} [clock_sink_latencies $clock $corner] {
        lappend values $latency
        if {$is_macro} {
          lappend sram_values $latency
        }
      }
      if {![llength $values]} continue
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set sram_spread "-"
      if {[llength $sram_values]} {
        set sram_spread [format "%+.1f..%+.1f" [expr {[tcl::mathfunc::min {*}$sram_values] - $mean}] \
          [expr {[tcl::mathfunc::max {*}$sram_values] - $mean}]]
      }
      puts $report [format "%-9s %-6s %6d %9.1f %9.1f %9.1f %9.1f %12s" [get_name $clock] $corner [llength $values] \
        $low $high $mean [expr {$high - $low}] $sram_spread]
    }
  }
  close $report
}
