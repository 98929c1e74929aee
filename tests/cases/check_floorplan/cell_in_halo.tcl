# fails: keep-outs *1 cells inside a macro's halo
# A placed standard cell is moved to 0.3 um beyond the north edge of a receive buffer macro, inside the halo
# where no row should be.
read_db $env(INPUT)
set block [ord::get_db_block]
set macro [lindex [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "fakeram_256x64" ? $inst : [continue]}}] 0]
set box [$macro getBBox]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]] && [$inst isPlaced]} break
}
$inst setPlacementStatus PLACED
$inst setLocation [expr {[$box xMin] + [ord::microns_to_dbu 5.0]}] [expr {[$box yMin] - [ord::microns_to_dbu 0.3] - [$master getHeight]}]
puts "moved [$inst getName] under [$macro getName]"
write_db $env(CASE_DIR)/design.odb
