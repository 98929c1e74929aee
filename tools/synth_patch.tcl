set_thread_count $env(THREADS)

# LIBRARIES
# The same cells as the block's own synthesis, so that the patch lands on the flow's scan flops and sizes.
set barred {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG* DHL* DLL*}
foreach lib $env(SYNTH_LIBS) {
  read_liberty -dont_use $barred $lib
}
set_dont_use {BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL}

read_lef $env(TECH_LEF)
foreach lef $env(CELL_LEFS) {
  read_lef $lef
}

# SOURCES
set_register_policy keep
set_keep_registers
read_rtl -top lnk_busy_limit_patch $env(PATCH_RTL)
set_design_rules -same_polarity

read_sdc $env(PATCH_SDC)

# BUILD
synthesize -effort medium

# RESULTS
write_netlist -flat $env(PATCH_OUT)/lnk_busy_limit_patch.v
report_results
report_cell_usage -flat > $env(PATCH_OUT)/cells.rpt
