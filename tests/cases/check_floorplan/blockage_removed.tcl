# fails: macro blockages
# The soft blockage along the pin edge of one slot metadata macro is deleted.
read_db $env(INPUT)
set block [ord::get_db_block]
set inst [lindex [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "fakeram7_256x32" ? $inst : [continue]}}] 0]
set box [$inst getBBox]
set removed 0
foreach blockage [$block getBlockages] {
  set area [$blockage getBBox]
  if {[$area yMin] >= [$box yMin] && [$area yMax] <= [$box yMax] &&
      ([$area xMin] == [$box xMax] || [$area xMax] == [$box xMin])} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
puts "removed $removed blockages beside [$inst getName]"
write_db $env(CASE_DIR)/design.odb
