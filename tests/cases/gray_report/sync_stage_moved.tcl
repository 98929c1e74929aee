# fails: lane1 write
# The first synchronizer stage of bit 2 of lane 1's write pointer is moved from beside its lane to the
# south-east corner of the core, so that its bit alone crosses the block.
read_db $env(INPUT)
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[regexp {g_lane\\\[1\\\]\.u_lane_sync\.u_wr_sync\.stage1\\\[2\\\]} [$inst getName]] && [$inst findITerm D] ne "NULL"} break
}
if {![regexp {u_wr_sync} [$inst getName]]} {
  error "no first stage of lane 1 bit 2"
}
$inst setPlacementStatus PLACED
$inst setLocation [expr {[$core xMax] - [ord::microns_to_dbu 20.0]}] [expr {[$core yMin] + [ord::microns_to_dbu 2.16]}]
puts "moved [$inst getName]"
write_db $env(CASE_DIR)/design.odb
