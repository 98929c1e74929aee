# Repair may spend up to 20% of cell area for 1% of the period, and works on every failing end within reach.
set_opt_config -area_per_period 20 -close_reachable 1
