# PATCH RECORDS
# One record a line: cell NAME MASTER, conn NAME PIN NET, move INST PIN NET, remove INST, flop NAME CLOCK.
# Names may come with the brackets escaped as the database keeps them, or plain as Verilog writes them.
proc read_patch {path} {
  set records [dict create cell {} conn {} move {} remove {} flop {}]
  set widths [dict create cell 2 conn 3 move 3 remove 1 flop 2]
  set handle [open $path]
  set number 0
  while {[gets $handle line] >= 0} {
    incr number
    regsub {(^|\s)#.*$} $line {} line
    set words [regexp -all -inline {\S+} $line]
    if {![llength $words]} continue
    set kind [lindex $words 0]
    if {![dict exists $widths $kind] || [llength $words] != [dict get $widths $kind] + 1} {
      close $handle
      error "$path:$number: cannot read '$line'"
    }
    dict lappend records $kind [lrange $words 1 end]
  }
  close $handle
  return $records
}

proc escaped_name {name} {
  string map {\[ \\\[ \] \\\]} [string map {\\\[ \[ \\\] \]} $name]
}

proc plain_name {name} {
  string map {\\\[ \[ \\\] \]} $name
}

# an existing instance or net under any spelling of its name, or NULL
proc find_inst {name} {
  set block [ord::get_db_block]
  foreach spelling [list $name [escaped_name $name] [plain_name $name]] {
    set inst [$block findInst $spelling]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  return NULL
}

proc find_net {name} {
  set block [ord::get_db_block]
  foreach spelling [list $name [escaped_name $name] [plain_name $name]] {
    set net [$block findNet $spelling]
    if {$net ne "NULL"} {
      return $net
    }
  }
  return NULL
}

# instances that the patch adds, under their names in the database
proc patch_cells {records} {
  lmap record [dict get $records cell] {escaped_name [lindex $record 0]}
}

# LAYOUT STATE
# A net's state is its pins with their cells' masters, places and orientations, kept as a checksum. A net
# whose state differs from the routed one must be routed again.
proc signal_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    lappend nets $net
  }
  return $nets
}

proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc net_state {net} {
  set pins [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] {*}[cell_state $inst]]
  }
  zlib crc32 [join [lsort $pins] \n]
}

proc is_filler {inst} {
  string match FILLER* [[$inst getMaster] getName]
}

proc write_state {block cells_file nets_file} {
  set handle [open $cells_file w]
  foreach inst [$block getInsts] {
    if {[is_filler $inst]} continue
    puts $handle "[$inst getName]\t[cell_state $inst]"
  }
  close $handle
  set handle [open $nets_file w]
  foreach net [signal_nets $block] {
    puts $handle "[$net getName]\t[net_state $net]"
  }
  close $handle
}

proc read_state {path} {
  set state [dict create]
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    lassign [split $line \t] name value
    dict set state $name $value
  }
  close $handle
  return $state
}

# signal nets whose pins differ from a recorded state, new nets included
proc changed_nets {block state} {
  set changed {}
  foreach net [signal_nets $block] {
    set name [$net getName]
    if {[dict exists $state $name] && [dict get $state $name] == [net_state $net]} continue
    lappend changed $net
  }
  return $changed
}

proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

proc write_names {path objects} {
  set handle [open $path w]
  foreach object $objects {
    puts $handle [$object getName]
  }
  close $handle
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# buffers and inverters of any kind (repair also uses clock inverters on data and scan paths)
proc is_repeater {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    switch [$mterm getIoType] {
      INPUT {incr inputs}
      OUTPUT {incr outputs}
      default {return 0}
    }
  }
  expr {$inputs == 1 && $outputs == 1}
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# DETAILED ROUTE
# A pin that the router finds no access to (DRT-1231) can stop it on a net that the patch did not touch.
# Such a net loses its wires too, and the route runs again. Where markers are left where more nets than
# tracks meet, a further call goes on from the wires and has closed them. The stage fails on any marker or
# open left after four calls.
proc route_in_detail {report_dir} {
  set block [ord::get_db_block]
  set markers 0
  for {set call 1} {$call <= 4} {incr call} {
    if {[catch {detailed_route -output_drc $report_dir/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1} message]} {
      set stuck {}
      foreach word [regexp -all -inline {[^\s,;:'"()]+} $message] {
        set net [$block findNet $word]
        if {$net ne "NULL"} {
          lappend stuck $net
        }
      }
      if {![string match *DRT-1231* $message] || ![llength $stuck]} {
        error "detailed route: $message"
      }
      puts "detailed route stopped on [llength $stuck] nets, which lose their wires: [join [lmap net $stuck {$net getName}] {, }]"
      destroy_wires $stuck
      continue
    }
    set markers [finish_route]
    if {!$markers} break
    puts "detailed route call $call left $markers markers"
  }
  set faults [check_wiring]
  if {$faults} {
    set faults [check_wiring -verbose]
  }
  if {$faults || $markers} {
    error "route: $faults wiring faults and $markers router markers are left"
  }
  return [list $markers $faults]
}

# PATHS THROUGH THE PATCH
# The worst setup and hold path of each scene that passes an output of a new cell or ends at a new flop.
proc patch_pins {names} {
  set outputs {}
  set data {}
  foreach name $names {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} continue
    set cell [get_cells $name]
    lappend outputs {*}[get_pins -of_objects $cell -filter "direction == output"]
    if {[[$inst getMaster] isSequential]} {
      lappend data {*}[get_pins -quiet -of_objects $cell -filter "name == D"]
    }
  }
  list $outputs $data
}

proc worst_patch_path {scene delay pins} {
  lassign $pins outputs data
  set worst ""
  foreach option [list -through -to] group [list $outputs $data] {
    if {![llength $group]} continue
    foreach path [find_timing_paths -path_delay $delay -scene $scene $option $group -group_path_count 1] {
      if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
  }
  return $worst
}

proc report_patch_paths {file scenes names} {
  set pins [patch_pins $names]
  set handle [open $file w]
  puts $handle [format "%-10s %-5s %9s  %s" scene check "slack" "startpoint -> endpoint"]
  foreach scene $scenes {
    foreach delay {max min} check {setup hold} {
      set path [worst_patch_path $scene $delay $pins]
      if {$path eq ""} {
        puts $handle [format "%-10s %-5s %9s" $scene $check "none"]
        continue
      }
      puts $handle [format "%-10s %-5s %9.1f  %s -> %s" $scene $check [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  close $handle
}

# SCENES
# Both modes are timed together on the extracted layout, as the timing ECO of 1.0 does. The first set_mode
# renames the default mode and clears what the settings read; the constraints come after the parasitics.
proc define_modes {} {
  set_mode func
  set_mode shift
  define_scene shift_slow -mode shift -liberty $::env(SLOW_LIBS)
  define_scene shift_fast -mode shift -liberty $::env(FAST_LIBS)
  return {slow fast shift_slow shift_fast}
}

proc read_constraints {} {
  read_sdc -mode shift $::env(SHIFT_SDC)
  set_propagated_clock [all_clocks]
  set_mode func
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

proc report_scenes {file scenes} {
  set summary [open $file w]
  foreach scene $scenes {
    puts $summary [format "%-10s setup wns %8.1f ps, tns %10.1f ps, hold wns %8.1f ps, tns %10.1f ps" $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
  close $summary
}
