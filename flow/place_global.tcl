source flow/settings.tcl

# GLOBAL PLACEMENT
# The density leaves room in the standard cell area for port buffers, repair and the clock trees.
global_placement -timing_driven -routability_driven -density 0.62

save_step place_global
