# fails: core_clk
# A clock tree is built on the placed database with stock settings and none of the flow's own balancing,
# which puts core_clk's latest register at about 400 ps at SS, beyond the insertion delay limit.
source scripts/lib.tcl
load_design
foreach path [corner_libraries SS] {
  read_liberty $path
}
read_sdc $env(SDC_FILE)
source $env(FLOW_HOME)/platforms/asap7/setRC.tcl
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} -root_buf BUFx12f_ASAP7_75t_R -sink_clustering_enable
detailed_placement
write_db $env(CASE_DIR)/design.odb
