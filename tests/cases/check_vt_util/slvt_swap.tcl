# fails: slvt share
# RVT logic cells are swapped for their SLVT twins, in instance order, until 30% of the logic cells are SLVT.
read_db $env(INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
set cells {}
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  lappend cells $inst
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set goal [expr {int(0.30 * [llength $cells])}]
foreach inst $cells {
  if {$slvt >= $goal} break
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_R$} $name -> base]} continue
  set twin [$db findMaster ${base}_SL]
  if {$twin eq "NULL"} continue
  if {[$inst swapMaster $twin]} {
    incr slvt
  }
}
puts "$slvt of [llength $cells] cells are SLVT"
write_db $env(CASE_DIR)/design.odb
