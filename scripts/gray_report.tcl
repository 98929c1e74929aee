source [file join [file dirname [info script]] lib.tcl]

set title gray_report
set corner [for_each_corner $title]
set delay_limit 500.0
set spread_limit 120.0

# BUSES
# Each lane's write pointer enters the core clock at lnk_lane_sync's u_wr_sync, and the read pointer comes
# back into the lane clock at lnk_lane_rx's u_rd_sync. Every bit ends at its synchronizer's first stage.
proc pin_named {cell name} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin name] eq $name} {
      return $pin
    }
  }
  error "[get_full_name $cell] has no pin $name"
}

proc is_register {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} {
      return 1
    }
  }
  return 0
}

proc gray_buses {} {
  set buses [dict create]
  foreach {direction pattern} {write *.u_lane_sync.u_wr_sync.stage1* read *.u_lane_rx.u_rd_sync.stage1*} {
    foreach cell [get_cells $pattern] {
      if {![is_register $cell]} continue
      set name [get_full_name $cell]
      if {![regexp {g_lane\[([0-9]+)\]} $name -> lane] || ![regexp {stage1\[([0-9]+)\]} $name -> bit]} {
        error "cannot tell the lane and bit of $name"
      }
      dict set buses "lane$lane $direction" $bit [pin_named $cell D]
    }
  }
  return $buses
}

# The register that launches a bit, through buffers and inverters only
proc launch_clock_pin {data_pin} {
  set pin $data_pin
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [get_property $pin net]
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      error "[get_full_name $pin] has [llength $drivers] drivers"
    }
    set cell [get_property [lindex $drivers 0] instance]
    set inputs {}
    set clock_pin ""
    foreach other [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $other is_register_clock]} {
        set clock_pin $other
      }
      lappend inputs $other
    }
    if {$clock_pin ne ""} {
      return $clock_pin
    }
    if {![regexp {^(BUF|INV|HB)} [get_property $cell ref_name]] || [llength $inputs] != 1} {
      error "logic ([get_property $cell ref_name]) between the launch register and [get_full_name $data_pin]"
    }
    set pin [lindex $inputs 0]
  }
  error "no launch register within 16 stages of [get_full_name $data_pin]"
}

proc clock_names {pin} {
  join [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]] ,
}

# CHECKS
run_checks "$title $corner" {
  set block [load_design]
  set parasitics [load_timing $corner]
  set unbuilt [propagate_built_clocks]
  set clocking [expr {[llength $unbuilt] ? "ideal clocks (no clock tree)" : "propagated clocks"}]
  puts "$title $corner: $env(INPUT), $parasitics, $clocking"
  puts [format "  delay from the launch clock pin to the first synchronizer D under %.0f ps, arrival spread under %.0f ps" $delay_limit $spread_limit]

  set buses [gray_buses]
  set expected {}
  foreach lane {0 1 2 3} {
    lappend expected "lane$lane write" "lane$lane read"
  }
  set missing [lmap bus $expected {expr {[dict exists $buses $bus] ? [continue] : $bus}}]
  judge "buses" [expr {![llength $missing] && [dict size $buses] == 8}] [expr {[llength $missing] ?
    "not found: [join $missing {, }]" : "8 pointer buses of [lsort -unique [lmap {bus bits} $buses {dict size $bits}]] bits"}]

  puts [format "        %-18s %-9s %-9s %4s %9s %9s %9s %9s" bus from to bits "max (ps)" "min (ps)" "spread" "worst bit"]
  foreach bus $expected {
    if {![dict exists $buses $bus]} continue
    lassign $bus lane direction
    set index [string range $lane 4 end]
    set source [expr {$direction eq "write" ? "rx_clk$index" : "core_clk"}]
    set target [expr {$direction eq "write" ? "core_clk" : "rx_clk$index"}]
    set bits [dict get $buses $bus]
    set delays {}
    set arrivals {}
    set worst ""
    set longest -1e9
    set clock_errors {}
    foreach bit [lsort -integer [dict keys $bits]] {
      set data_pin [dict get $bits $bit]
      set clock_pin [launch_clock_pin $data_pin]
      set capture [clock_names [pin_named [get_property $data_pin instance] CLK]]
      if {[clock_names $clock_pin] ne $source || $capture ne $target} {
        lappend clock_errors "bit $bit from [clock_names $clock_pin] to $capture"
        continue
      }
      # Delay counts from the launch register's clock pin. The spread compares arrivals at the D pins, so
      # it takes in the launch registers' clock skew once the clocks are propagated.
      set arrival [late_arrival $data_pin $source]
      set delay [expr {$arrival - [clock_arrival $clock_pin $source]}]
      if {$delay > $longest} {
        set longest $delay
        set worst $bit
      }
      lappend delays $delay
      lappend arrivals $arrival
    }
    if {[llength $clock_errors]} {
      fail "$bus" "wrong clocks: [join $clock_errors {; }]"
      continue
    }
    set delays [lsort -real $delays]
    set arrivals [lsort -real $arrivals]
    set spread [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
    judge $bus [expr {[lindex $delays end] < $delay_limit && $spread < $spread_limit}] [format "%-9s %-9s %4d %9.1f %9.1f %9.1f %9s" \
      $source $target [llength $delays] [lindex $delays end] [lindex $delays 0] $spread $worst]
  }
}
