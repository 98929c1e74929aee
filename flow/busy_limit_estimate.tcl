set corners {slow fast}
set ::clock_tree_built 1
source flow/settings.tcl

# PLACEMENT ESTIMATE
# Every net, routed or not, is estimated from the places of its pins, so that the clock figures of the
# patched layout and of 1.0 come from the same model. The SPEF files take the names that the clock report
# looks for.
set_wire_rc -clock -layer M5
set estimate_dir $env(ESTIMATE_DIR)
file mkdir $estimate_dir
estimate_parasitics -placement -spef_file $estimate_dir/$env(TOP).spef
