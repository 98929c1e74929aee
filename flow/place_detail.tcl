source flow/settings.tcl

# PORT BUFFERS AND ELECTRICAL REPAIR
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $buffer_cell
repair_design

# SETUP REPAIR
# One pass before the clock tree, so that the placed timing shows what sizing and buffering cannot mend.
repair_timing -setup

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

save_step place_detail
