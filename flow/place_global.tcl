source flow/settings.tcl

# GLOBAL PLACEMENT
# The density leaves room in the standard cell area for port buffers, repair and the clock trees.
setting placement_density 0.62
global_placement -timing_driven -routability_driven -density $placement_density

save_step place_global
