# fails: lane0 read .*spread
# Eight buffers in series are put in front of the first synchronizer stage of bit 1 of lane 0's read
# pointer, beside that stage, so that bit alone arrives late but within the delay limit.
read_db $env(INPUT)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set stage [$block findInst {g_lane\[0\].u_lane_rx.u_rd_sync.stage1\[1\]$_DFF_PP0_}]
if {$stage eq "NULL"} {
  error "no first stage of lane 0 read bit 1"
}
lassign [$stage getLocation] x y
set data [$stage findITerm D]
set net [$data getNet]
$data disconnect
for {set index 0} {$index < 8} {incr index} {
  set buffer [odb::dbInst_create $block $master gray_case_buffer_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block gray_case_net_$index]
  [$buffer findITerm Y] connect $net
}
$data connect $net
puts "delayed D of [$stage getName] by 8 buffers"
write_db $env(CASE_DIR)/design.odb
