# fails: aspect (die)
# The die is widened to a square of its height, which leaves the core as placed.
read_db $env(INPUT)
set block [ord::get_db_block]
set die [$block getDieArea]
set square [odb::Rect]
$square init [$die xMin] [$die yMin] [expr {[$die xMin] + [$die dy]}] [$die yMax]
$block setDieArea $square
write_db $env(CASE_DIR)/design.odb
