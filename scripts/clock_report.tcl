source [file join [file dirname [info script]] lib.tcl]

set title clock_report
set corner [for_each_corner $title]
set skew_limit 60.0
set insertion_limit 380.0
set domains {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 apb_clk}

# Earliest and latest rising arrival at the clock's register clock pins, with the pins, from the timer's
# clock latency report
proc clock_latency {clock} {
  with_output_to_variable text [list report_clock_latency -clock $clock -digits 3]
  set block ""
  set result {}
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(rise|fall) -> (rise|fall)} $line -> from to]} {
      set block "$from $to"
      continue
    }
    if {$block ne "rise rise"} continue
    # The column of the figure tells the earliest register from the latest one.
    if {[regexp -indices {^\s*-?[0-9.]+} $line span] && [regexp {network latency (\S+)} $line -> pin]} {
      lappend pins [expr {[lindex $span 1] < 12 ? "min" : "max"}] $pin
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> early late]} {
      set result [list $early $late]
    }
  }
  if {![llength $result]} {
    error "no rising latency of $clock in the clock latency report"
  }
  concat $result $pins
}

# CHECKS
run_checks "$title $corner" {
  set block [load_design]
  set parasitics [load_timing $corner]
  puts "$title $corner: $env(INPUT), $parasitics"

  set unbuilt [propagate_built_clocks]
  if {[llength $unbuilt]} {
    fail "clock trees" "clocks are not propagated, no tree for [join $unbuilt {, }]"
    return
  }
  pass "clock trees" "every clock propagated through its tree"

  # Skew and insertion are figures of the tree, so the constraints' OCV derates are taken out.
  unset_timing_derate

  set found [lmap clock [all_clocks] {get_name $clock}]
  set missing [lmap clock $domains {expr {$clock in $found ? [continue] : $clock}}]
  judge "domains" [expr {![llength $missing]}] [expr {[llength $missing] ? "missing: [join $missing {, }]" : "[llength $domains] clocks"}]

  puts [format "        %-18s %9s %9s %9s  %s" clock "min (ps)" "max (ps)" "skew" "earliest and latest register"]
  foreach clock $domains {
    if {$clock ni $found} continue
    set latency [clock_latency $clock]
    lassign $latency early late
    set skew [expr {$late - $early}]
    set ends [dict create min ? max ?]
    foreach {side pin} [lrange $latency 2 end] {
      dict set ends $side $pin
    }
    judge $clock [expr {$skew <= $skew_limit && $late <= $insertion_limit}] \
      [format "%9.1f %9.1f %9.1f  %s, %s" $early $late $skew [dict get $ends min] [dict get $ends max]]
  }
  puts [format "  skew at most %.0f ps and insertion delay at most %.0f ps in every domain" $skew_limit $insertion_limit]
}
