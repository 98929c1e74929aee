# RESULTS
# Each check adds one line. A check that cannot look at its object must call fail, never skip.
set ::check_failures 0
set ::check_count 0

proc pass {name message} {
  incr ::check_count
  puts [format "  ok    %-18s %s" $name $message]
}

proc fail {name message} {
  incr ::check_count
  incr ::check_failures
  puts [format "  FAIL  %-18s %s" $name $message]
}

proc judge {name ok message} {
  if {$ok} {
    pass $name $message
  } else {
    fail $name $message
  }
}

proc finish {title} {
  if {$::check_count == 0} {
    puts "$title: FAIL (nothing was checked)"
    exit 1
  }
  if {$::check_failures} {
    puts "$title: FAIL ($::check_failures of $::check_count checks)"
    exit 1
  }
  puts "$title: PASS ($::check_count checks)"
  exit 0
}

# An error anywhere in a script is a failed check, with the script's own verdict line.
proc run_checks {title body} {
  if {[catch {uplevel 1 $body} message] == 1} {
    puts "  FAIL  script error: $message"
    puts "$title: FAIL (the check could not run)"
    exit 1
  }
  finish $title
}

# DESIGN INPUT
# INPUT is a database, or a DEF read with the LEF files that the flow exports.
proc require_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "environment variable $name is not set"
  }
  return $::env($name)
}

proc load_design {} {
  set input [require_env INPUT]
  if {![file readable $input]} {
    error "cannot read $input"
  }
  if {[string match *.def $input] || [string match *.def.gz $input]} {
    read_lef [require_env TECH_LEF]
    foreach lef [concat [require_env CELL_LEFS] [require_env MACRO_LEFS]] {
      read_lef $lef
    }
    read_def $input
  } else {
    read_db $input
  }
  set block [ord::get_db_block]
  if {$block eq "NULL" || $block eq ""} {
    error "$input holds no design"
  }
  return $block
}

proc um {dbu} {
  ord::dbu_to_microns $dbu
}

# FLOW SETTINGS
# The flow scripts are read as text, so that a check never runs a stage.
proc flow_dir {} {
  expr {[info exists ::env(FLOW_SCRIPTS_DIR)] ? $::env(FLOW_SCRIPTS_DIR) : "flow"}
}

proc flow_files {} {
  set files [lsort [glob -nocomplain [file join [flow_dir] *.tcl]]]
  if {![llength $files]} {
    error "no flow scripts in [flow_dir]"
  }
  return $files
}

# Lines of the flow scripts that match a pattern, as {file line} pairs, comments left out
proc flow_lines {pattern} {
  set found {}
  foreach path [flow_files] {
    set handle [open $path]
    set text [read $handle]
    close $handle
    foreach line [split $text \n] {
      if {[regexp {^\s*#} $line]} continue
      if {[regexp $pattern $line]} {
        lappend found [list [file tail $path] [string trim $line]]
      }
    }
  }
  return $found
}

# The one numeric value that the flow sets for a variable
proc flow_number {name} {
  set values {}
  foreach entry [flow_lines "^\\s*set\\s+$name\\s+"] {
    if {![regexp "^set\\s+$name\\s+(\[0-9.eE+-\]+)\\s*(;\\s*#.*)?$" [lindex $entry 1] -> value]} {
      error "[lindex $entry 0]: cannot read '[lindex $entry 1]'"
    }
    lappend values $value
  }
  set values [lsort -unique -real $values]
  if {[llength $values] != 1} {
    error "the flow sets $name [llength $values] ways ([join $values {, }]) in [flow_dir]"
  }
  return [lindex $values 0]
}

# CELLS AND AREA
proc cell_kind {master} {
  if {[$master isBlock]} {
    return macro
  }
  if {[string match TAPCELL* [$master getName]] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    return tap
  }
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
    return filler
  }
  return standard
}

# Areas in um2 of standard cells, taps and macros, and the core's
proc area_summary {block} {
  set result [dict create standard 0.0 tap 0.0 macro 0.0 filler 0.0 standard_count 0 tap_count 0 macro_count 0 filler_count 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [cell_kind $master]
    dict set result $kind [expr {[dict get $result $kind] + [um [$master getWidth]] * [um [$master getHeight]]}]
    dict incr result ${kind}_count
  }
  set core [$block getCoreArea]
  dict set result core [expr {[um [$core dx]] * [um [$core dy]]}]
  dict set result utilization [expr {100.0 * ([dict get $result standard] + [dict get $result tap] + [dict get $result macro]) / [dict get $result core]}]
  return $result
}

# UTILIZATION AND OUTLINE
# Measured utilization within plus or minus this many points of the flow's target
set ::utilization_band 3.0
set ::aspect_target 1.4
set ::aspect_tolerance 0.01

proc check_utilization {block} {
  if {[catch {flow_number utilization} target]} {
    fail utilization "no target: $target"
    return
  }
  set target [expr {100.0 * $target}]
  set areas [area_summary $block]
  set measured [dict get $areas utilization]
  set low [expr {$target - $::utilization_band}]
  set high [expr {$target + $::utilization_band}]
  judge utilization [expr {$measured >= $low && $measured <= $high}] [format \
    "%.1f%% of %.0f um2 (cells %.0f, taps %.0f, macros %.0f um2); target %.1f%%, band %.1f to %.1f%%" \
    $measured [dict get $areas core] [dict get $areas standard] [dict get $areas tap] [dict get $areas macro] $target $low $high]
}

# Height over width of the die and of the core, long edges west and east
proc check_outline {block} {
  foreach {name box} [list die [$block getDieArea] core [$block getCoreArea]] {
    set width [um [$box dx]]
    set height [um [$box dy]]
    if {$width <= 0} {
      fail "aspect ($name)" "$name has no width"
      continue
    }
    set aspect [expr {$height / $width}]
    judge "aspect ($name)" [expr {abs($aspect - $::aspect_target) <= $::aspect_tolerance * $::aspect_target}] \
      [format "%.2f x %.2f um, height/width %.3f, target %.2f within %.0f%%" $width $height $aspect $::aspect_target [expr {100 * $::aspect_tolerance}]]
  }
  set die [$block getDieArea]
  judge "long edges" [expr {[$die dy] > [$die dx]}] \
    [expr {[$die dy] > [$die dx] ? "west and east edges are the long ones" : "north and south edges are the long ones"}]
}

# CORNERS
# A session times one corner, so that every arrival it reads is that corner's. Without CORNER the script
# runs itself once for each corner and passes when both runs pass. Each corner's output is kept as
# TITLE_CORNER.rpt in REPORT_DIR, or in CASE_DIR while a bad case runs, so a case never overwrites a report.
set ::corners {ss SS ff FF}

proc corner_libraries {tag} {
  set library_dir [file join [require_env FLOW_HOME] platforms asap7 lib NLDM]
  set files {}
  foreach vt {L R SL} {
    foreach name [list AO_${vt}VT_${tag}_nldm_211120.lib.gz INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
                       OA_${vt}VT_${tag}_nldm_211120.lib.gz SEQ_${vt}VT_${tag}_nldm_220123.lib \
                       SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz] {
      lappend files [file join $library_dir asap7sc7p5t_$name]
    }
  }
  # The SRAMs have a typical view only; the constraints derate it.
  foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_64x256 fakeram_256x64} {
    lappend files [file join $library_dir $macro.lib]
  }
  foreach path $files {
    if {![file readable $path]} {
      error "cannot read $path"
    }
  }
  return $files
}

proc report_dir {} {
  foreach name {CASE_DIR REPORT_DIR} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
      file mkdir $::env($name)
      return $::env($name)
    }
  }
  error "REPORT_DIR is not set"
}

proc for_each_corner {title} {
  if {[info exists ::env(CORNER)] && $::env(CORNER) ne ""} {
    return $::env(CORNER)
  }
  if {[catch {report_dir} folder]} {
    puts "$title: FAIL ($folder)"
    exit 1
  }
  set failed 0
  set reports {}
  foreach {corner tag} $::corners {
    set ::env(CORNER) $corner
    set report [file join $folder ${title}_$corner.rpt]
    file delete $report
    set status [catch {exec [info nameofexecutable] -threads 4 -no_init -no_splash -exit [info script] 2>@1} output]
    set lines [lmap line [split [string trimright $output] \n] {
      expr {[regexp {^(read |generated-by|\[|child process exited)} $line] ? [continue] : $line}
    }]
    if {$status && ![string match "$title $corner: FAIL*" [lindex $lines end]]} {
      lappend lines "$title $corner: FAIL (the session ended without a verdict)"
    }
    puts [join $lines \n]
    set handle [open $report w]
    puts $handle [join $lines \n]
    close $handle
    lappend reports $report
    if {$status} {
      incr failed
    }
  }
  unset ::env(CORNER)
  puts "$title: reports [join $reports {, }]"
  if {$failed} {
    puts "$title: FAIL ($failed of [expr {[llength $::corners] / 2}] corners)"
    exit 1
  }
  puts "$title: PASS (both corners)"
  exit 0
}

# PARASITICS
# The final stage writes one SPEF per corner next to the routed database, or in SPEF_DIR when that is set.
set ::spef_names {ss slow ff fast}

proc is_routed {block} {
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

proc corner_spef {block corner} {
  set folder [expr {[info exists ::env(SPEF_DIR)] && $::env(SPEF_DIR) ne "" ? $::env(SPEF_DIR) : [file dirname [require_env INPUT]]}]
  file join $folder [$block getName]_[dict get $::spef_names $corner].spef
}

# Reads the corner's Liberty, the constraints and the parasitics, and names the parasitics it used.
# A routed database takes its corner's extracted SPEF, a placed one the placement estimate.
proc load_timing {corner} {
  if {![dict exists $::corners $corner]} {
    error "unknown corner $corner"
  }
  foreach path [corner_libraries [dict get $::corners $corner]] {
    read_liberty $path
  }
  require_env SIGNOFF_DIR
  read_sdc [require_env SDC_FILE]
  source [file join [require_env FLOW_HOME] platforms asap7 setRC.tcl]

  set block [ord::get_db_block]
  if {![is_routed $block]} {
    estimate_parasitics -placement
    return "placement parasitics"
  }
  set spef [corner_spef $block $corner]
  if {![file readable $spef]} {
    error "the database is routed, but $spef is missing: run the final stage first"
  }
  # The SPEF must come from this very database: the final stage (or the estimate that wrote it) leaves the
  # checksum of the database it extracted in spef_source.md5 beside it.
  set stamp [file join [file dirname $spef] spef_source.md5]
  if {![file readable $stamp]} {
    error "$stamp is missing, so nothing says which database $spef was extracted from: run the final stage again"
  }
  set channel [open $stamp]
  set extracted [string trim [read $channel]]
  close $channel
  set given [lindex [exec md5sum [require_env INPUT]] 0]
  if {$extracted ne $given} {
    error "$spef was extracted from another database (md5 $extracted), not from [require_env INPUT] (md5 $given): run the final stage again"
  }
  read_spef $spef
  return "extracted parasitics from $spef"
}

# CLOCK TREES
# A clock counts as built when no net of its tree drives more than 100 of its register clock pins, nor half
# of them. Before clock tree synthesis the whole domain hangs on the port's net.
set ::leaf_fanout_limit 100

# Register clock pins of each clock, and the most of them on one net, as {clock {total largest}}
proc clock_leaf_fanout {} {
  set result [dict create]
  foreach clock [all_clocks] {
    dict set result [get_name $clock] {0 0}
  }
  set per_net [dict create]
  foreach pin [all_registers -clock_pins] {
    set net [get_property $pin net]
    if {$net eq ""} continue
    foreach clock [get_property $pin clocks] {
      dict incr per_net "[get_name $clock] [get_full_name $net]"
    }
  }
  dict for {key count} $per_net {
    set clock [lindex $key 0]
    lassign [dict get $result $clock] total largest
    dict set result $clock [list [expr {$total + $count}] [expr {max($largest, $count)}]]
  }
  return $result
}

# Propagates the clocks where every tree is built, and returns the clocks that have none
proc propagate_built_clocks {} {
  set unbuilt {}
  dict for {clock counts} [clock_leaf_fanout] {
    lassign $counts total largest
    if {$largest > min($::leaf_fanout_limit, $total / 2.0)} {
      lappend unbuilt "$clock ($largest of $total clock pins on one net)"
    }
  }
  if {![llength $unbuilt]} {
    set_propagated_clock [all_clocks]
  }
  return $unbuilt
}

# ARRIVALS
# Arrivals at a pin from report_arrival, as {clock edge} {rise early, rise late, fall early, fall late}
# with "" where the pin has none. Pin properties are not used: they mix clock and data tags.
proc pin_arrivals {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set found [dict create]
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) ([v^])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock mark rise_early rise_late fall_early fall_late]} {
      set times [lmap time [list $rise_early $rise_late $fall_early $fall_late] {expr {[string is double -strict $time] ? $time : ""}}]
      dict set found [list $clock [expr {$mark eq "^" ? "rise" : "fall"}]] $times
    }
  }
  return $found
}

# Late arrival at a pin of what the clock's rising edge launched, the later of its rise and fall
proc late_arrival {pin clock} {
  set arrivals [pin_arrivals $pin]
  if {![dict exists $arrivals [list $clock rise]]} {
    error "no arrival of $clock at [get_full_name $pin]"
  }
  lassign [dict get $arrivals [list $clock rise]] rise_early rise_late fall_early fall_late
  set times [lmap time [list $rise_late $fall_late] {expr {$time eq "" ? [continue] : $time}}]
  if {![llength $times]} {
    error "no late arrival of $clock at [get_full_name $pin]"
  }
  tcl::mathfunc::max {*}$times
}

# Early arrival at a pin of what the clock's rising edge launched, the earlier of its rise and fall
proc early_arrival {pin clock} {
  set arrivals [pin_arrivals $pin]
  if {![dict exists $arrivals [list $clock rise]]} {
    error "no arrival of $clock at [get_full_name $pin]"
  }
  lassign [dict get $arrivals [list $clock rise]] rise_early rise_late fall_early fall_late
  set times [lmap time [list $rise_early $fall_early] {expr {$time eq "" ? [continue] : $time}}]
  if {![llength $times]} {
    error "no early arrival of $clock at [get_full_name $pin]"
  }
  tcl::mathfunc::min {*}$times
}

# Late arrival of the clock's rising edge at a register clock pin
proc clock_arrival {pin clock} {
  set arrivals [pin_arrivals $pin]
  if {![dict exists $arrivals [list $clock rise]] || [lindex [dict get $arrivals [list $clock rise]] 1] eq ""} {
    error "no rising $clock at [get_full_name $pin]"
  }
  lindex [dict get $arrivals [list $clock rise]] 1
}

# SCAN CHAINS
# A chain is followed from scan_in[k] through any cell with one signal input and one signal output
# (buffers, inverters, hold buffers, clock inverters the repair steps pick) to a flop's SI, and from that
# flop's output on, until it reaches scan_out[k].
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

# Polarity goes by the cell name, because the layout checks run without Liberty.
proc is_inverting {inst} {
  regexp {^(CK)?INV} [[$inst getMaster] getName]
}

# Scan loads behind a net, as {kind object inversions}: a flop's SI or the chain's scan_out
proc scan_sinks {net chain} {
  set sinks {}
  set pending [list [list $net 0]]
  set seen [dict create]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net inversions
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$chain\]"} {
        lappend sinks [list out $bterm $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend sinks [list flop $inst $inversions]
      } elseif {[is_repeater $inst]} {
        set inverting [is_inverting $inst]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] [expr {$inversions + $inverting}]]
          }
        }
      }
    }
  }
  return $sinks
}

# The flops of chain k in shift order and the number of inversions from scan_in[k] to scan_out[k]
proc trace_chain {block chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan_in\[$chain\] missing or unconnected"
  }
  set net [$bterm getNet]
  set flops {}
  set inversions 0
  set visited [dict create]
  while {1} {
    set sinks [scan_sinks $net $chain]
    if {[llength $sinks] != 1} {
      error "chain $chain forks or stops after [llength $flops] flops ([llength $sinks] scan loads)"
    }
    lassign [lindex $sinks 0] kind object count
    incr inversions $count
    if {$kind eq "out"} {
      return [list $flops $inversions]
    }
    if {[dict exists $visited $object]} {
      error "chain $chain passes [$object getName] twice"
    }
    dict set visited $object 1
    lappend flops $object
    set output ""
    foreach iterm [$object getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output $iterm
      }
    }
    if {$output eq ""} {
      error "chain $chain stops at [$object getName], whose output is open"
    }
    if {[string match QN* [[$output getMTerm] getName]]} {
      incr inversions
    }
    set net [$output getNet]
  }
}
