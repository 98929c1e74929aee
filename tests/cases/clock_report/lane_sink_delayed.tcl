# fails: rx_clk0
# A clock tree is built on the placed database as in unbalanced_tree, and then four buffers in series are
# put in front of the clock pin of one lane 0 input register. That register alone is late, by more than the
# skew limit, while every insertion delay stays within its own limit.
source scripts/lib.tcl
load_design
foreach path [corner_libraries SS] {
  read_liberty $path
}
read_sdc $env(SDC_FILE)
source $env(FLOW_HOME)/platforms/asap7/setRC.tcl
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} -root_buf BUFx12f_ASAP7_75t_R -sink_clustering_enable
detailed_placement

set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set flop [$block findInst {g_lane\[0\].u_lane_rx.data_in\[0\]$_DFF_P_}]
if {$flop eq "NULL"} {
  error "no lane 0 input register"
}
lassign [$flop getLocation] x y
set clock [$flop findITerm CLK]
set net [$clock getNet]
$clock disconnect
for {set index 0} {$index < 4} {incr index} {
  set buffer [odb::dbInst_create $block $master clock_case_buffer_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block clock_case_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
}
$clock connect $net
puts "delayed the clock of [$flop getName] by 4 buffers"
write_db $env(CASE_DIR)/design.odb
