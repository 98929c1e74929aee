source [file join [file dirname [info script]] lib.tcl]

set role [require_env ROLE]
set mode [require_env MODE]
set corner [require_env CORNER]
set top [require_env TOP]
set handoff_dir [require_env HANDOFF_DIR]
set flow_dir [require_env FLOW_DIR]
set out_dir [require_env ABSTRACT_OUT]
file mkdir $out_dir
set sdc_file $handoff_dir/${top}_$mode.sdc
set flat_table $out_dir/flat_${mode}_$corner.tsv
set reference_table $out_dir/reference_${mode}_$corner.tsv
set period_table $out_dir/period_${mode}_$corner.tsv

# A port's slack from the model may differ from flat timing by this much. The model holds each clock to
# output arc at five or six loads, and the outputs' loads (4 to 12 fF) fall between them. Model and flat
# timing agreed within 0.6 ps on this layout, while the FF model in place of the SS one was 262 ps off.
# Both sides are timed without the SDC's driving cells: a driver into a Liberty pin sees the port net's
# capacitance lumped, without its resistance, which moved a driver's delay by up to 9 ps here.
set tolerance 2.0

# The hand-off SDC must reproduce the final stage's worst and total slacks to within this much.
set summary_tolerance 0.5

# A clock's minimum period in the model may differ from flat timing's by this share. The model's was up to
# 2.8 ps longer (0.7% of rx_clk1 at FF), while a model from the other corner, or from a session with both
# corners loaded, is off by half.
set period_tolerance 0.02

# SDC AS RECORDS
# The hand-off SDC is evaluated in an interpreter of its own, where each object query returns its kind and
# names and each command is only recorded. Nothing in the file runs in the timing session.
proc sdc_records {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set child [interp create]
  $child eval {
    set ::records {}
    rename source {}
    foreach kind {ports pins cells nets clocks lib_cells} {
      proc get_$kind {args} "list @$kind {*}\$args"
    }
    proc unknown {args} {
      lappend ::records $args
      return ""
    }
  }
  $child eval $text
  set records [$child eval {set ::records}]
  interp delete $child
  return $records
}

proc is_object {value} {
  expr {[llength $value] >= 2 && [lindex $value 0] in {@ports @pins @cells @nets @clocks @lib_cells}}
}

# An argument is one object, a list of objects, or a plain value
proc objects_in {value} {
  if {[is_object $value]} {
    return [list $value]
  }
  set found {}
  if {[catch {llength $value} count] || $count < 2} {
    return {}
  }
  foreach item $value {
    if {[is_object $item]} {
      lappend found $item
    }
  }
  return $found
}

# The reference pins of the port delays, as {pin clock}
proc reference_pins {records} {
  set found [dict create]
  foreach record $records {
    set index [lsearch -exact $record -reference_pin]
    if {$index < 0} continue
    set pin [lindex $record $index+1]
    set clock [lindex $record [lsearch -exact $record -clock]+1]
    if {[lindex $pin 0] ne "@pins" || [lindex $clock 0] ne "@clocks"} {
      error "cannot read the reference of: [string range $record 0 200]"
    }
    dict set found [lindex $pin 1] [lindex $clock 1]
  }
  return $found
}

proc clock_ports {} {
  set names {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend names [get_full_name $source]
    }
  }
  return $names
}

# Worst setup and hold slack through each data port, INF where no path is timed
proc port_slacks {} {
  set clocks [clock_ports]
  set result [dict create]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clocks || $name in {VDD VSS}} continue
    dict set result $name [list [get_property $port direction] [get_property $port slack_max] [get_property $port slack_min]]
  }
  return $result
}

proc read_table {path} {
  if {![file readable $path]} {
    error "cannot read $path: run the flat role first"
  }
  set handle [open $path]
  set rows [lrange [split [string trim [read $handle]] \n] 1 end]
  close $handle
  return $rows
}

proc load_corner_libraries {corner} {
  foreach path [require_env [string toupper $corner]_LIBS] {
    read_liberty $path
  }
}

# HAND-OFF SDC
# The final netlist with the corner's SPEF: the SDC must read without a warning and time as the final stage
# did with the mode's own SDC.
proc sdc_role {} {
  global mode corner top flow_dir sdc_file summary_tolerance
  load_corner_libraries $corner
  read_verilog $flow_dir/${top}_final.v
  link_design $top
  read_spef $flow_dir/${top}_$corner.spef

  if {![file readable $sdc_file]} {
    error "cannot read $sdc_file"
  }
  set handle [open $sdc_file]
  set sourced [regexp -all -line {^\s*source\s} [read $handle]]
  close $handle
  judge "sdc standalone" [expr {$sourced == 0}] "[file tail $sdc_file] sources $sourced files"

  if {[catch {with_output_to_variable log [list read_sdc $sdc_file]} message]} {
    fail "sdc objects" "read_sdc stopped: $message"
    return
  }
  set warnings [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} $log]
  judge "sdc objects" [expr {[llength $warnings] == 0}] [expr {[llength $warnings] ? \
    "[llength $warnings] warnings, first: [lindex $warnings 0]" : "every object of [file tail $sdc_file] found in the final netlist"}]

  set summary $flow_dir/final/summary_$mode.rpt
  set expected ""
  if {[file readable $summary]} {
    set handle [open $summary]
    foreach line [split [read $handle] \n] {
      if {[regexp "^$mode\\s+$corner\\s+setup wns\\s+(\\S+) ps, tns\\s+(\\S+) ps, hold wns\\s+(\\S+) ps, tns\\s+(\\S+) ps" $line -> a b c d]} {
        set expected [list $a $b $c $d]
      }
    }
    close $handle
  }
  if {$expected eq ""} {
    fail "sdc timing" "no line for $mode $corner in $summary"
    return
  }
  set measured [list [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
  set worst 0.0
  foreach a $expected b $measured {
    set worst [expr {max($worst, abs($a - $b))}]
  }
  judge "sdc timing" [expr {$worst <= $summary_tolerance}] [format \
    "setup wns %.1f tns %.1f, hold wns %.1f tns %.1f ps; final stage %s; largest difference %.2f ps (limit %.1f)" \
    {*}$measured [join $expected /] $worst $summary_tolerance]
}

# FLAT TIMING
# The same session with the SDC less its driving cells, as the model was written, gives the port slacks and
# the reference pins' clock arrivals to compare against.
proc flat_role {} {
  global corner top flow_dir sdc_file out_dir flat_table reference_table period_table
  load_corner_libraries $corner
  read_verilog $flow_dir/${top}_final.v
  link_design $top
  read_spef $flow_dir/${top}_$corner.spef

  set handle [open $sdc_file]
  set text [read $handle]
  close $handle
  set undriven $out_dir/[file rootname [file tail $sdc_file]]_undriven.sdc
  set handle [open $undriven w]
  puts -nonewline $handle [regsub -all -line {^set_driving_cell .*$} $text {}]
  close $handle
  read_sdc $undriven

  # Pessimism removal between the launching register and the reference pin of an output, both in the block
  set handle [open $flat_table w]
  puts $handle "port\tdirection\tsetup\thold\tsetup_crpr\thold_crpr"
  dict for {name row} [port_slacks] {
    set removed {}
    foreach check {max min} slack [lrange $row 1 2] {
      set value 0.0
      if {[lindex $row 0] eq "output" && $slack ne "INF"} {
        with_output_to_variable text [list report_checks -to [get_ports $name] -path_delay $check -digits 3]
        regexp -line {^\s*(-?[0-9.]+)\s+\S+\s+clock reconvergence pessimism} $text -> value
      }
      lappend removed [expr {abs($value)}]
    }
    puts $handle [join [concat $name $row $removed] \t]
  }
  close $handle

  set handle [open $reference_table w]
  puts $handle "pin\tclock\tearly\tlate"
  dict for {pin clock} [reference_pins [sdc_records $sdc_file]] {
    set arrivals [pin_arrivals [get_pins $pin]]
    if {![dict exists $arrivals [list $clock rise]]} {
      error "no arrival of $clock at the reference pin $pin"
    }
    lassign [dict get $arrivals [list $clock rise]] rise_early rise_late
    puts $handle [join [list $pin $clock $rise_early $rise_late] \t]
  }
  close $handle
  with_output_to_variable text report_clock_min_period
  set handle [open $period_table w]
  puts $handle "clock\tperiod"
  foreach {match clock period} [regexp -all -inline -line {^(\S+) period_min = ([0-9.]+)} $text] {
    puts $handle "$clock\t$period"
  }
  close $handle
  pass "flat timing" [format "%d ports, %d reference pins, %d clocks" [llength [read_table $flat_table]] \
    [llength [read_table $reference_table]] [llength [read_table $period_table]]]
}

# WRAPPER
# A top whose only cell is the block, built from the LEF abstract, timed on the block's Liberty model under
# the block's own port constraints.
proc write_wrapper {master path} {
  set buses [dict create]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    set direction [string tolower [$mterm getIoType]]
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
      dict lappend buses $base $bit
      dict set directions $base $direction
    } else {
      dict set buses $name {}
      dict set directions $name $direction
    }
  }
  set handle [open $path w]
  puts $handle "module [$master getName]_wrapper ([join [dict keys $buses] {, }]);"
  dict for {name bits} $buses {
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    puts $handle "  [dict get $directions $name] $range$name;"
  }
  puts $handle "  [$master getName] u_block ([join [lmap name [dict keys $buses] {string cat . $name ( $name )}] {, }]);"
  puts $handle "endmodule"
  close $handle
}

proc check_abstract {master library_path} {
  set width [um [$master getWidth]]
  set height [um [$master getHeight]]

  set handle [open $library_path]
  set matches [regexp -all -inline {\spin\("([^\"]+)"\)} [read $handle]]
  close $handle
  set library_pins [lsort -unique [lmap {match name} $matches {set name}]]
  set lef_pins {}
  set supply_layers [dict create]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          dict set supply_layers [$mterm getName] [[$box getTechLayer] getName] 1
        }
      }
    } else {
      lappend lef_pins [$mterm getName]
    }
  }
  set lef_pins [lsort $lef_pins]
  set only_lef [lmap name $lef_pins {expr {$name in $library_pins ? [continue] : $name}}]
  set only_library [lmap name $library_pins {expr {$name in $lef_pins ? [continue] : $name}}]
  if {![llength $only_lef] && ![llength $only_library]} {
    pass "pins" "[llength $lef_pins] signal pins, the same in the LEF and the model"
  } else {
    fail "pins" "only in the LEF: [lrange $only_lef 0 4] ([llength $only_lef]), only in the model: [lrange $only_library 0 4] ([llength $only_library])"
  }

  foreach supply {VDD VSS} {
    set layers [expr {[dict exists $supply_layers $supply] ? [lsort [dict keys [dict get $supply_layers $supply]]] : {}}]
    judge "supply $supply" [expr {"M8" in $layers && "M9" in $layers}] "pin shapes on [expr {[llength $layers] ? [join $layers {, }] : {no layer}}]"
  }

  set blocked [dict create]
  set partial {}
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    dict set blocked $layer 1
    if {[$box xMin] != 0 || [$box yMin] != 0 || [$box xMax] != [$master getWidth] || [$box yMax] != [$master getHeight]} {
      lappend partial $layer
    }
  }
  set blocked [lsort -dictionary [dict keys $blocked]]
  judge "obstructions" [expr {$blocked eq {M1 M2 M3 M4 M5 M6 M7} && ![llength $partial]}] [format \
    "%s over the %.2f x %.2f um outline%s" [join $blocked {, }] $width $height \
    [expr {[llength $partial] ? ", partial on [join [lsort -unique $partial] {, }]" : ""}]]
}

proc check_periods {library_path} {
  global period_table period_tolerance
  set handle [open $library_path]
  set text [read $handle]
  close $handle
  set model [dict create]
  set pin ""
  set wanted 0
  foreach line [split $text \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set wanted 0
    } elseif {[regexp {timing_type : minimum_period;} $line]} {
      set wanted 1
    } elseif {$wanted && [regexp {values\("([0-9.]+)"\)} $line -> period]} {
      dict set model $pin $period
      set wanted 0
    }
  }
  set rows [read_table $period_table]
  if {![llength $rows]} {
    fail "minimum period" "flat timing gave no clock"
    return
  }
  set worst {0.0 -}
  set misses {}
  foreach row $rows {
    lassign [split $row \t] clock flat
    if {![dict exists $model $clock]} {
      lappend misses "$clock: none in the model"
      continue
    }
    set share [expr {([dict get $model $clock] - $flat) / $flat}]
    if {abs($share) > abs([lindex $worst 0])} {
      set worst [list $share $clock]
    }
    if {abs($share) > $period_tolerance} {
      lappend misses [format "%s: model %.1f, flat %.1f ps" $clock [dict get $model $clock] $flat]
    }
  }
  judge "minimum period" [expr {![llength $misses]}] [format "%d clocks, largest difference %+.2f%% at %s (limit %.0f%%)%s" \
    [llength $rows] [expr {100 * [lindex $worst 0]}] [lindex $worst 1] [expr {100 * $period_tolerance}] \
    [expr {[llength $misses] ? ", [join $misses {; }]" : ""}]]
}

# The block's port constraints on the wrapper's ports. A port delay that counts from a clock pin inside the
# block counts from the clock port here, shifted by that pin's flat clock arrival: the late one where the
# outside launches (input -max, output -min) and the early one where it captures. Constraints on objects
# inside the block are left out, because the model stands for them. The derates apply as at the top: they
# scale the model's clock to output arcs and the drivers, and leave its check arcs, which hold them already.
proc resolve {value} {
  set objects [objects_in $value]
  if {![llength $objects]} {
    return $value
  }
  set resolved {}
  foreach object $objects {
    set names [lrange $object 1 end]
    switch [lindex $object 0] {
      @ports {lappend resolved {*}[get_ports {*}$names]}
      @clocks {lappend resolved {*}[get_clocks {*}$names]}
      @lib_cells {lappend resolved {*}[get_lib_cells {*}$names]}
      default {error "cannot resolve [lindex $object 0] in the wrapper"}
    }
  }
  return $resolved
}

proc is_internal {record} {
  foreach value $record {
    foreach object [objects_in $value] {
      if {[lindex $object 0] in {@pins @cells @nets}} {
        return 1
      }
    }
  }
  return 0
}

proc apply_constraints {records latencies} {
  set counts [dict create applied 0 internal 0 derate 0 driver 0 bounded {}]
  foreach record $records {
    set command [lindex $record 0]
    set arguments [lrange $record 1 end]
    switch -- $command {
      current_design {
        continue
      }
      set_timing_derate {
        dict incr counts derate
      }
      set_driving_cell {
        dict incr counts driver
        continue
      }
      set_input_delay -
      set_output_delay {
        set index [lsearch -exact $arguments -reference_pin]
        if {$index >= 0} {
          set pin [lindex $arguments $index+1 1]
          set arguments [lreplace $arguments $index $index+1]
          if {"-max" in $arguments} {
            set side [expr {$command eq "set_input_delay" ? "late" : "early"}]
          } elseif {"-min" in $arguments} {
            set side [expr {$command eq "set_input_delay" ? "early" : "late"}]
          } else {
            error "$command without -min or -max: [string range $record 0 200]"
          }
          if {![dict exists $latencies $pin $side]} {
            error "no flat clock arrival for the reference pin $pin"
          }
          set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
          lset arguments 0 [expr {[lindex $arguments 0] + $sign * [dict get $latencies $pin $side]}]
        }
      }
      create_clock - set_clock_uncertainty - set_propagated_clock - set_load -
      set_case_analysis - set_max_delay - set_min_delay - set_false_path - set_multicycle_path {
        if {[is_internal $record]} {
          dict incr counts internal
          continue
        }
        if {$command eq "set_max_delay" && "-ignore_clock_latency" in $arguments} {
          set from [lindex $arguments [lsearch -exact $arguments -from]+1]
          foreach object [objects_in $from] {
            if {[lindex $object 0] eq "@ports"} {
              dict lappend counts bounded {*}[lrange $object 1 end]
            }
          }
        }
      }
      default {
        error "no rule for the SDC command $command"
      }
    }
    $command {*}[lmap value $arguments {resolve $value}]
    dict incr counts applied
  }
  return $counts
}

proc wrapper_role {} {
  global mode corner top handoff_dir flat_table reference_table sdc_file tolerance out_dir
  set library_path $handoff_dir/${top}_${mode}_$corner.lib
  set lef_path $handoff_dir/$top.lef
  foreach path [list $library_path $lef_path] {
    if {![file readable $path]} {
      error "cannot read $path"
    }
  }
  load_corner_libraries $corner
  read_liberty $library_path
  read_lef [require_env TECH_LEF]
  read_lef $lef_path
  set master [[ord::get_db] findMaster $top]
  if {$master eq "NULL" || ![$master isBlock]} {
    error "$lef_path holds no block named $top"
  }
  check_abstract $master $library_path
  check_periods $library_path

  set wrapper $out_dir/${top}_wrapper.v
  write_wrapper $master $wrapper
  read_verilog $wrapper
  link_design ${top}_wrapper
  set inst [[ord::get_db_block] findInst u_block]
  $inst setOrigin 0 0
  $inst setPlacementStatus FIRM

  set latencies [dict create]
  foreach row [read_table $reference_table] {
    lassign [split $row \t] pin clock early late
    dict set latencies $pin [dict create early $early late $late]
  }
  set counts [apply_constraints [sdc_records $sdc_file] $latencies]
  puts [format "constraints: %d applied, %d inside the block and %d driving cells left out" \
    [dict get $counts applied] [dict get $counts internal] [dict get $counts driver]]
  set bounded [dict get $counts bounded]
  set wrapped [port_slacks]

  # COMPARISON
  # An output's flat slack holds the pessimism removed between its launching register and the reference
  # pin, which the model cannot know, so the model's slack gets the same amount before it is compared.
  # Inputs bounded by a max delay that ignores clock latency are shown but not compared: the model's check
  # on them counts from the clock at the block's port, which that bound leaves out.
  set report [open $out_dir/abstract_${mode}_$corner.rpt w]
  puts $report "# $top $mode $corner: flat slack against the LEF and Liberty model in a wrapper, in ps, without driving cells."
  puts $report "# An output's model slack includes the flat path's clock reconvergence pessimism removal. Inputs marked"
  puts $report "# bound carry a max delay that ignores clock latency and are shown only. Tolerance $tolerance ps."
  puts $report [format "%-24s %-6s %10s %10s %8s %10s %10s %8s" port dir "setup flat" model diff "hold flat" model diff]
  set compared 0
  set left_out 0
  set worst [dict create setup {0.0 -} hold {0.0 -}]
  set misses {}
  foreach row [read_table $flat_table] {
    lassign [split $row \t] name direction flat_setup flat_hold setup_removed hold_removed
    if {![dict exists $wrapped $name]} {
      lappend misses "$name: not a port of the wrapper"
      continue
    }
    lassign [dict get $wrapped $name] - model_setup model_hold
    set line [format "%-24s %-6s" $name $direction]
    foreach check {setup hold} flat [list $flat_setup $flat_hold] model [list $model_setup $model_hold] \
        removed [list $setup_removed $hold_removed] {
      if {$flat eq "INF" && $model eq "INF"} {
        append line [format " %10s %10s %8s" - - -]
        continue
      }
      if {$name in $bounded && $check eq "setup"} {
        append line [format " %10.1f %10.1f %8s" $flat $model bound]
        incr left_out
        continue
      }
      if {$model ne "INF"} {
        set model [expr {$model + $removed}]
      }
      if {$flat eq "INF" || $model eq "INF"} {
        lappend misses "$name $check: flat $flat, model $model"
        append line [format " %10s %10s %8s" $flat $model miss]
        continue
      }
      set difference [expr {$model - $flat}]
      incr compared
      if {abs($difference) > abs([lindex [dict get $worst $check] 0])} {
        dict set worst $check [list $difference $name]
      }
      if {abs($difference) > $tolerance} {
        lappend misses [format "%s %s: flat %.1f, model %.1f ps" $name $check $flat $model]
      }
      append line [format " %10.1f %10.1f %8.1f" $flat $model $difference]
    }
    puts $report $line
  }
  close $report

  foreach check {setup hold} {
    lassign [dict get $worst $check] difference name
    puts [format "largest %s difference %+.1f ps at %s" $check $difference $name]
  }
  judge "port slacks" [expr {$compared > 0 && ![llength $misses]}] [format \
    "%d slacks compared, %d bounded inputs shown only, %d beyond %.1f ps or timed on one side only%s" \
    $compared $left_out [llength $misses] $tolerance \
    [expr {[llength $misses] ? ", first: [lindex $misses 0]" : ""}]]
  foreach miss [lrange $misses 0 9] {
    puts "    $miss"
  }
}

run_checks "abstract_check $role $mode $corner" {
  switch $role {
    sdc {sdc_role}
    flat {flat_role}
    wrapper {wrapper_role}
    default {error "ROLE must be sdc, flat or wrapper"}
  }
}
