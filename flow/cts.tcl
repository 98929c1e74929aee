set corners {slow fast}
source flow/settings.tcl

set block [ord::get_db_block]
set report_dir $flow_dir/cts
file mkdir $report_dir

# CLOCK WIRES
# The platform's clock estimate is an average over all layers. The trees are routed on M4 to M7, and M5 is
# their typical layer.
set_wire_rc -clock -layer M5

# TREES
# One tree per clock port, built with large buffers so that each domain's insertion stays short. The skew
# bound keeps the builder from trading skew for slack, which the port budgets would not see.
# SRAM clock pins stay on their nets, so that the builder balances each SRAM on a leaf buffer of its own.
# Hung on the finished tree instead, they loaded mid-level nets and came up to 36 ps after the register mean.
# Leaves of at most 32 pins, half the builder's own choice, spread the arrivals less for one or two more
# buffer levels and up to 30 ps more insertion delay.
setting clock_max_skew 50
setting clock_leaf_size 32
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -max_skew $clock_max_skew -sink_clustering_size $clock_leaf_size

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
setting cts_setup_margin 0
repair_timing -setup -setup_margin $cts_setup_margin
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
