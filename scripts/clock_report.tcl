source [file join [file dirname [info script]] lib.tcl]

set title clock_report
set corner [for_each_corner $title]
set skew_limit 60.0
set insertion_limit 380.0
set domains {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 apb_clk}

# Early and late arrival of the clock's rising edge at a sink. The trees do not invert, so a rising edge at
# the pin is the only one that counts.
proc sink_arrival {pin clock} {
  set arrivals [pin_arrivals $pin]
  if {![dict exists $arrivals [list $clock rise]]} {
    error "no arrival of $clock at [get_full_name $pin]"
  }
  lassign [dict get $arrivals [list $clock rise]] rise_early rise_late
  if {$rise_early eq "" || $rise_late eq ""} {
    error "$clock arrives inverted at [get_full_name $pin]"
  }
  list $rise_early $rise_late
}

# CHECKS
run_checks "$title $corner" {
  set block [load_design]
  set parasitics [load_timing $corner]
  puts "$title $corner: $env(INPUT), $parasitics"
  puts [format "  skew at most %.0f ps and insertion delay at most %.0f ps in every domain, over the clock pins of" $skew_limit $insertion_limit]
  puts "  registers and SRAMs, without the OCV derates (skew is the latest late arrival less the earliest early one)"

  set unbuilt [propagate_built_clocks]
  if {[llength $unbuilt]} {
    fail "clock trees" "clocks are not propagated, no tree for [join $unbuilt {, }]"
    return
  }
  pass "clock trees" "every clock propagated through its tree"

  unset_timing_derate

  set found [lmap clock [all_clocks] {get_name $clock}]
  set missing [lmap clock $domains {expr {$clock in $found ? [continue] : $clock}}]
  judge "domains" [expr {![llength $missing]}] [expr {[llength $missing] ? "missing: [join $missing {, }]" : "[llength $domains] clocks"}]

  # Sinks of each domain
  set sinks [dict create]
  set unclocked {}
  set shared {}
  foreach pin [all_registers -clock_pins] {
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {![llength $clocks]} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    if {[llength $clocks] > 1} {
      lappend shared [get_full_name $pin]
      continue
    }
    set kind [expr {[string match fakeram* [get_property [get_property $pin instance] ref_name]] ? "sram" : "register"}]
    dict lappend sinks [lindex $clocks 0] [list $pin $kind]
  }
  judge "sinks" [expr {![llength $unclocked] && ![llength $shared]}] [format "%d clock pins, %s" \
    [expr {[llength [concat {*}[dict values $sinks]]] + [llength $unclocked] + [llength $shared]}] \
    [expr {[llength $unclocked] || [llength $shared] ?
      "[llength $unclocked] on no clock ([join [lrange $unclocked 0 2] {, }]), [llength $shared] on several ([join [lrange $shared 0 2] {, }])" :
      "each on exactly one clock"}]]

  # Skew and insertion delay
  puts [format "        %-18s %9s %6s %9s %9s %9s" clock registers SRAMs "min (ps)" "max (ps)" "skew (ps)"]
  foreach clock $domains {
    if {$clock ni $found} continue
    if {![dict exists $sinks $clock]} {
      fail $clock "no register or SRAM clock pins"
      continue
    }
    set count [dict create register 0 sram 0]
    set earliest {1e9 ""}
    set latest {-1e9 ""}
    set sram_range {1e9 -1e9}
    foreach sink [dict get $sinks $clock] {
      lassign $sink pin kind
      lassign [sink_arrival $pin $clock] early late
      dict incr count $kind
      if {$early < [lindex $earliest 0]} {
        set earliest [list $early $pin]
      }
      if {$late > [lindex $latest 0]} {
        set latest [list $late $pin]
      }
      if {$kind eq "sram"} {
        set sram_range [list [expr {min([lindex $sram_range 0], $early)}] [expr {max([lindex $sram_range 1], $late)}]]
      }
    }
    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    judge $clock [expr {$skew <= $skew_limit && [lindex $latest 0] <= $insertion_limit}] [format "%9d %6d %9.1f %9.1f %9.1f" \
      [dict get $count register] [dict get $count sram] [lindex $earliest 0] [lindex $latest 0] $skew]
    puts [format "          earliest %7.1f ps  %s" [lindex $earliest 0] [get_full_name [lindex $earliest 1]]]
    puts [format "          latest   %7.1f ps  %s" [lindex $latest 0] [get_full_name [lindex $latest 1]]]
    if {[dict get $count sram]} {
      puts [format "          SRAMs    %7.1f to %.1f ps" {*}$sram_range]
    }
  }
}
