set corner $env(CORNER)
set corners [list $corner]
set ::clock_tree_built 1
source flow/settings.tcl

set views_dir $env(VIEWS_DIR)
file mkdir $views_dir

# TIMING MODEL
# One corner a session: with both loaded, the fast model would take the slow clock to output times. The
# constraints are a copy without set_driving_cell, whose cell would count in every arc from the clock port.
read_spef -corner $corner $flow_dir/$env(TOP)_$corner.spef
read_sdc $env(SDC_FILE)
set_propagated_clock [all_clocks]

write_timing_model -corner $corner -library_name $env(TOP)_$corner $views_dir/$env(TOP)_$corner.lib

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef $views_dir/$env(TOP).lef
}
