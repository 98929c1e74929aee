# fails: pin sides
# The pin of rx_data0[5] is moved from the west edge to the east edge at the same height, and the pin of
# phy_tx_valid to the north half of the west edge.
read_db $env(INPUT)
set block [ord::get_db_block]
set die [$block getDieArea]
proc move_pin {bterm x0 y0 x1 y1} {
  foreach bpin [$bterm getBPins] {
    set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
  $bpin setPlacementStatus PLACED
}
set bterm [$block findBTerm {rx_data0[5]}]
set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
move_pin $bterm [expr {[$die xMax] - [$box dx]}] [$box yMin] [$die xMax] [$box yMax]
set bterm [$block findBTerm phy_tx_valid]
set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
set y [expr {[$die yMax] * 3 / 4}]
move_pin $bterm [$die xMin] $y [$box dx] [expr {$y + [$box dy]}]
write_db $env(CASE_DIR)/design.odb
