source [file join [file dirname [info script]] lib.tcl]

set title gray_report
set corner [for_each_corner $title]
set delay_limit 500.0
set spread_limit 120.0
set lanes {0 1 2 3}
set bus_width 4

# SYNCHRONIZERS
# Each lane's write pointer enters the core clock at lnk_lane_sync's u_wr_sync, and the read pointer comes
# back into the lane clock at lnk_lane_rx's u_rd_sync. Every bit ends at its synchronizer's first stage.
# Every other synchronizer of more than one bit must be named as static below, or the check fails, so that
# a new Gray bus cannot pass unmeasured.
set gray_buses {
  write {^u_rx_core\.g_lane\[([0-9]+)\]\.u_lane_sync\.u_wr_sync$} {g_lane[%d].u_lane_rx.wr_gray} rx_clk%d core_clk
  read  {^g_lane\[([0-9]+)\]\.u_lane_rx\.u_rd_sync$} {u_rx_core.g_lane[%d].u_lane_sync.rd_gray} core_clk rx_clk%d
}
set static_buses {
  {\.u_lane_rx\.u_interval_sync$} {AM_INTERVAL, written only while the lanes are disabled}
}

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

# First-stage D pins of every synchronizer, as {synchronizer {bit pin}}
proc synchronizers {} {
  set found [dict create]
  foreach cell [get_cells *_sync.stage1*] {
    if {![is_register $cell]} continue
    set name [get_full_name $cell]
    if {![regexp {^(.*_sync)\.stage1(?:\[([0-9]+)\])?(?:\$.*)?$} $name -> sync bit]} {
      error "cannot tell the synchronizer and bit of $name"
    }
    if {$bit eq ""} {
      set bit 0
    }
    if {[dict exists $found $sync $bit]} {
      error "$sync has two first stages for bit $bit"
    }
    dict set found $sync $bit [pin_named $cell D]
  }
  return $found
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

# Driver pins of the clock tree from the root to a register clock pin, through the one clock input of each cell
proc clock_path {clock_pin} {
  set path {}
  set pin $clock_pin
  for {set depth 0} {$depth < 64} {incr depth} {
    set drivers [get_pins -of_objects [get_property $pin net] -filter "direction == output"]
    if {![llength $drivers]} {
      return [lreverse $path]
    }
    set driver [lindex $drivers 0]
    lappend path $driver
    set inputs [get_pins -of_objects [get_property $driver instance] -filter "direction == input"]
    set clock_inputs [lmap input $inputs {expr {[llength [get_property $input clocks]] ? $input : [continue]}}]
    if {[llength $clock_inputs] != 1} {
      error "[get_full_name $driver] has [llength $clock_inputs] clock inputs"
    }
    set pin [lindex $clock_inputs 0]
  }
  error "no clock root within 64 stages of [get_full_name $clock_pin]"
}

# Late less early arrival of the clock at the last tree pin that all the launch registers share. The
# spread takes it back, because one edge cannot be both early and late on a common path.
proc common_path_pessimism {clock_pins clock} {
  set paths [lmap pin $clock_pins {clock_path $pin}]
  set shortest [tcl::mathfunc::min {*}[lmap path $paths {llength $path}]]
  set common ""
  for {set index 0} {$index < $shortest} {incr index} {
    set pins [lsort -unique [lmap path $paths {get_full_name [lindex $path $index]}]]
    if {[llength $pins] != 1} break
    set common [lindex [lindex $paths 0] $index]
  }
  if {$common eq ""} {
    return 0.0
  }
  lassign [dict get [pin_arrivals $common] [list $clock rise]] rise_early rise_late fall_early fall_late
  expr {$rise_late ne "" ? $rise_late - $rise_early : $fall_late - $fall_early}
}

# One bit from its launch register to the first stage, as {early late clock_arrival register clock_pin}
proc measure_bit {data_pin source target register} {
  set clock_pin [launch_clock_pin $data_pin]
  set launch [get_property $clock_pin instance]
  set name [get_full_name $launch]
  set length [string length $register]
  if {[string range $name 0 $length-1] ne $register || [string index $name $length] ni {"" $}} {
    error "launched by $name"
  }
  set launch_clocks [clock_names $clock_pin]
  set capture_clocks [clock_names [pin_named [get_property $data_pin instance] CLK]]
  if {$launch_clocks ne $source || $capture_clocks ne $target} {
    error "runs from $launch_clocks to $capture_clocks"
  }
  list [early_arrival $data_pin $source] [late_arrival $data_pin $source] [clock_arrival $clock_pin $source] $name $clock_pin
}

# CHECKS
run_checks "$title $corner" {
  set block [load_design]
  set parasitics [load_timing $corner]
  set unbuilt [propagate_built_clocks]
  set clocking [expr {[llength $unbuilt] ? "ideal clocks (no clock tree)" : "propagated clocks"}]
  puts "$title $corner: $env(INPUT), $parasitics, $clocking"
  puts [format "  every bit must arrive at its first synchronizer stage within %.0f ps of the source clock edge at the" $delay_limit]
  puts [format "  clock root, and each bus must spread by less than %.0f ps (latest late arrival less earliest early one," $spread_limit]
  puts "  less the early to late difference on the clock path that the bus's launch registers share)"
  puts "  columns: clock arrival at the launch register, path from its clock pin to the first stage D, and the"
  puts "  early and late arrival at that D, all in ps from the source clock edge at the root"

  # Sort the synchronizers
  set buses [dict create]
  set static {}
  set single 0
  set unknown {}
  dict for {sync bits} [synchronizers] {
    set kind ""
    foreach {direction pattern register source target} $gray_buses {
      if {[regexp $pattern $sync -> lane]} {
        set kind gray
        dict set buses "lane$lane $direction" [list $sync $bits [format $register $lane] \
          [format $source $lane] [format $target $lane]]
      }
    }
    foreach {pattern reason} $static_buses {
      if {$kind eq "" && [regexp $pattern $sync]} {
        set kind static
        lappend static "$sync ([dict size $bits] bits, $reason)"
      }
    }
    if {$kind ne ""} continue
    if {[dict size $bits] == 1} {
      incr single
    } else {
      lappend unknown "$sync ([dict size $bits] bits)"
    }
  }
  set expected [concat {*}[lmap lane $lanes {list "lane$lane write" "lane$lane read"}]]
  set missing [lmap bus $expected {expr {[dict exists $buses $bus] ? [continue] : $bus}}]
  judge "synchronizers" [expr {![llength $missing] && ![llength $unknown] && [dict size $buses] == [llength $expected]}] \
    [format "%d Gray pointer buses, %d static values, %d single bits%s%s" [dict size $buses] [llength $static] $single \
      [expr {[llength $missing] ? ", not found: [join $missing {, }]" : ""}] \
      [expr {[llength $unknown] ? ", neither Gray nor static: [join $unknown {, }]" : ""}]]
  foreach line $static {
    puts "        static, not measured: $line"
  }

  # Measure each bus
  set wanted {}
  for {set bit 0} {$bit < $bus_width} {incr bit} {
    lappend wanted $bit
  }
  foreach bus $expected {
    if {![dict exists $buses $bus]} continue
    lassign [dict get $buses $bus] sync bits register source target
    puts ""
    puts "        $bus: $register ($source) to $sync.stage1 ($target)"
    puts [format "        %4s %9s %9s %9s %9s  %s" bit clock path early late "launch register"]
    set earliest 1e9
    set latest -1e9
    set worst ""
    set problems {}
    set clock_pins {}
    set found [lsort -integer [dict keys $bits]]
    if {$found ne $wanted} {
      lappend problems "bits [join $found {, }] found, [join $wanted {, }] expected"
    }
    foreach bit $found {
      if {[catch {measure_bit [dict get $bits $bit] $source $target "$register\[$bit\]"} result]} {
        puts [format "        %4d  cannot trace: %s" $bit $result]
        lappend problems "bit $bit not traced"
        continue
      }
      lassign $result early late clock name clock_pin
      lappend clock_pins $clock_pin
      puts [format "        %4d %9.1f %9.1f %9.1f %9.1f  %s" $bit $clock [expr {$late - $clock}] $early $late $name]
      set earliest [expr {min($earliest, $early)}]
      if {$late > $latest} {
        set latest $late
        set worst $bit
      }
    }
    if {[llength $problems]} {
      fail $bus [join $problems {; }]
      continue
    }
    set credit [common_path_pessimism $clock_pins $source]
    set spread [expr {$latest - $earliest - $credit}]
    judge $bus [expr {$latest < $delay_limit && $spread < $spread_limit}] [format \
      "%s to %s, latest %.1f ps (bit %s), spread %.1f ps after %.1f ps of common clock path" \
      $source $target $latest $worst $spread $credit]
  }
  puts ""
}
