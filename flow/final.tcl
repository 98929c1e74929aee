set corners {slow fast}
set ::clock_tree_built 1
source flow/settings.tcl

set mode $env(MODE)
set report_dir $flow_dir/final
file mkdir $report_dir

# PARASITICS
# The platform has one set of extraction rules, so both corners read the same SPEF. The functional session
# extracts and writes the netlist; the other modes read what it wrote.
if {$mode eq "func"} {
  extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
  foreach corner $corners {
    write_spef $flow_dir/$env(TOP)_$corner.spef
  }
  set fillers [lsort -unique [lmap inst [instances_of FILLER*] {[$inst getMaster] getName}]]
  write_verilog -remove_cells $fillers $flow_dir/$env(TOP)_final.v
}
foreach corner $corners {
  read_spef -corner $corner $flow_dir/$env(TOP)_$corner.spef
}

# CONSTRAINTS ON THE EXTRACTED CLOCKS
read_sdc $env(SDC_FILE)
set_propagated_clock [all_clocks]

# TIMING
set summary [open $report_dir/summary_$mode.rpt w]
foreach corner $corners {
  puts $summary [format "%-5s %-5s setup wns %8.1f ps, tns %10.1f ps, hold wns %8.1f ps, tns %10.1f ps" $mode $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  report_checks -path_delay max -scene $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $report_dir/${mode}_${corner}_setup.rpt
  report_checks -path_delay min -scene $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $report_dir/${mode}_${corner}_hold.rpt
}
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${mode}_electrical.rpt
check_setup -verbose > $report_dir/${mode}_checks.rpt

source flow/clock_report.tcl
report_clock_trees $report_dir/${mode}_clocks.rpt
