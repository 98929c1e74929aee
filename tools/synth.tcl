set_thread_count $env(THREADS)

# LIBRARIES
# Flops map to DFFHQN, which the flow swaps for its SDFH scan twin. DFFHQx4 has no twin, and the
# thin x1p and xp cells crowd the pins.
set barred {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG* DHL* DLL*}
foreach lib $env(SYNTH_LIBS) {
  read_liberty -dont_use $barred $lib
}
foreach lib $env(MACRO_LIBS) {
  read_liberty $lib
}
# SLVT, capped at 28% of instances, is left to logic gates on late paths: its buffers and inverters are barred.
set_dont_use {BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL}
# derivative's own bars, empty for 1.0 and 1.1
if {[info exists env(SYNTH_EXTRA_DONT_USE)] && $env(SYNTH_EXTRA_DONT_USE) ne ""} {
  set_dont_use $env(SYNTH_EXTRA_DONT_USE)
}

read_lef $env(TECH_LEF)
foreach lef $env(CELL_LEFS) {
  read_lef $lef
}

# SOURCES
# Registers keep their RTL names and are neither joined nor dropped when constant, so that sign-off's
# comparison with the RTL can follow every one of them.
set_register_policy keep
set_keep_registers
read_rtl -top $env(TOP) {*}$env(RTL_FILES)
set_design_rules -same_polarity -rebuild parities

# CONSTRAINTS
read_sdc -read_dir $env(SIGNOFF_DIR) $env(SDC_FILE)

# Instantiated clock gates stay even where an enable is constant
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ ICG*}]

# BUILD
# The stages only guide the equivalence check: the netlist is the same with or without them.
synthesize -effort medium -stages $env(SYNTH_OUT)/stages

# RESULTS
write_netlist -flat $env(SYNTH_OUT)/$env(TOP).v
report_results
report_cell_usage -flat > $env(SYNTH_OUT)/cells.rpt
report_design_area > $env(SYNTH_OUT)/area.rpt
report_checks -path_count 20 > $env(SYNTH_OUT)/paths.rpt
report_wns > $env(SYNTH_OUT)/slack.rpt
report_tns >> $env(SYNTH_OUT)/slack.rpt
