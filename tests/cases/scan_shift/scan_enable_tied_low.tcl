# fails: chain 3\b
# The scan enable of the hundredth flop of chain 3 is taken off the scan_en tree and tied low by a new
# TIELO cell, so that flop loads its functional input while the chain shifts. The stitching is unchanged.
source scripts/lib.tcl
read_db $env(INPUT)
set block [ord::get_db_block]
set flop [lindex [lindex [trace_chain $block 3] 0] 99]

set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] scan_case_tie]
set low [odb::dbNet_create $block scan_case_low]
[$tie findITerm L] connect $low
set enable [$flop findITerm SE]
$enable disconnect
$enable connect $low
lassign [$flop getLocation] x y
$tie setLocation $x $y
$tie setPlacementStatus PLACED
puts "tied SE of [$flop getName] low"
write_db $env(CASE_DIR)/design.odb
