# fails: core_clk
# A clock tree is built on the placed database with stock settings and no balancing of the SRAM clock
# pins against the registers, which leaves core_clk's SRAMs about 140 ps apart from its flops at SS.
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
