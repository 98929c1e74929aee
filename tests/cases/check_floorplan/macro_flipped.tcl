# fails: macro pairs
# One retransmit macro of the first bank is turned from MY to R0 in place, so that its pins face away from
# its partner across the bank channel.
read_db $env(INPUT)
set block [ord::get_db_block]
set inst [$block findInst {g_bank[0].u_data_high.u_macro}]
if {$inst eq "NULL"} {
  set inst [lindex [lmap inst [$block getInsts] {expr {[$inst getOrient] eq "MY" && [[$inst getMaster] isBlock] ? $inst : [continue]}}] 0]
}
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setLocation $x $y
$inst setPlacementStatus FIRM
puts "turned [$inst getName] to R0"
write_db $env(CASE_DIR)/design.odb
