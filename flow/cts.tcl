set corners {slow fast}
source flow/settings.tcl

set block [ord::get_db_block]
set report_dir $flow_dir/cts
file mkdir $report_dir

# CLOCK WIRES
# The platform's clock estimate is an average over all layers. The trees are routed on M4 to M7, and M5 is
# their typical layer.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the registers that
# they talk to. Their clock pins come off the net here and join the register tree once it stands.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  lappend sram_clocks [list $iterm [$net getName]]
  $iterm disconnect
}

# Registers on each net that an SRAM clock pin left
set neighbours [dict create]
foreach entry $sram_clocks {
  lassign $entry iterm net_name
  if {[dict exists $neighbours $net_name]} continue
  set registers {}
  foreach other [[$block findNet $net_name] getITerms] {
    set inst [$other getInst]
    if {[[$other getMTerm] getName] eq "CLK" && ![string match ICG* [[$inst getMaster] getName]]} {
      lappend registers $inst
    }
  }
  dict set neighbours $net_name $registers
}

# TREES
# One tree per clock port, built with large buffers so that each domain's insertion stays short. The skew
# bound keeps the builder from trading skew for slack, which the port budgets would not see.
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -max_skew 50

# SRAMS ONTO THE LEAVES
# Each SRAM gets a buffer of its own beside its clock pin, fed from the net that feeds the leaf buffer of its
# nearest register, so it sits at the registers' depth of the tree without loading their leaf. The SRAM's
# clock pin is 25 fF, which a BUFx12 drives in about the time that a leaf buffer takes for its registers.
set sram_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set index 0
foreach entry $sram_clocks {
  lassign $entry iterm net_name
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach register [dict get $neighbours $net_name] {
    lassign [$register getLocation] register_x register_y
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $register
      set best_distance $distance
    }
  }
  set leaf [[$best findITerm CLK] getNet]
  set leaf_buffer ""
  foreach other [$leaf getITerms] {
    if {[$other isOutputSignal]} {
      set leaf_buffer [$other getInst]
    }
  }
  set parent [[$leaf_buffer findITerm A] getNet]
  set buffer [odb::dbInst_create $block $sram_buffer sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr index
}

# SMALL CLOCKS
# A net that feeds register clock pins straight from a port or a clock gate has no tree, which sign-off
# fails; the builder leaves clocks of ten registers or fewer so. Each gets a buffer of its own.
set unbuffered 0
foreach net [$block getNets] {
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [$iterm isInputSignal]} {
      incr sinks
    }
  }
  if {!$sinks} continue
  set driven_by_tree 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set driven_by_tree 1
    }
  }
  if {$driven_by_tree} continue
  set name [$net getName]
  insert_buffer -net $name -buffer_cell BUFx4_ASAP7_75t_L -buffer_name clock_leaf_buffer -net_name clock_leaf
  puts "clock net $name: $sinks sinks, buffered"
  incr unbuffered
}
puts "clock nets buffered by hand: $unbuffered"

# CONSTRAINTS AGAIN
# The port budgets count from each domain's mean register arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $env(SDC_FILE)
set_propagated_clock [all_clocks]

# ELECTRICAL REPAIR
# scan_en and scan_mode are constant in this mode. Repair keeps their nets whole unless told, and the
# shift mode needs them buffered.
estimate_parasitics -placement
repair_design -case_ports

# TIMING REPAIR
# Both corners are loaded, so hold is repaired at FF too. The 15 ps of hold margin cover the step from
# placement estimates to extracted wires, and the SRAM inputs' own hold of about 50 ps is in their Liberty.
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 15

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
source flow/clock_report.tcl
report_clock_trees $report_dir/clocks.rpt
set summary [open $report_dir/summary.rpt w]
foreach corner $corners {
  puts $summary [format "%-5s setup wns %8.1f ps, tns %10.1f ps, hold wns %8.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
close $summary
report_checks -path_delay max -group_path_count 5 -format end > $report_dir/setup_ends.rpt
report_checks -path_delay min -group_path_count 5 -format end > $report_dir/hold_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt

save_step cts
