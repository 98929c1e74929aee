# fails: scan chains.*chain 9 ends on synchronizer
# The last flop of chain 9 takes the name of a lane synchronizer's first stage, and another flop of the
# chain the name of its second stage, as if the synchronizer had been given scan flops and stitched last.
read_db $env(INPUT)
set block [ord::get_db_block]
set net [[$block findBTerm {scan_out[9]}] getNet]
for {set depth 0} {$depth < 8} {incr depth} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {[$driver findITerm SI] ne "NULL"} break
  set net [[$driver findITerm A] getNet]
}
set previous [[[$driver findITerm SI] getNet] getITerms]
foreach iterm $previous {
  if {[$iterm isOutputSignal]} {
    set before [$iterm getInst]
  }
}
$driver rename {g_lane\[1\].u_lane_rx.u_test_sync.stage1\[0\]$_DFF_PP0_}
$before rename {g_lane\[1\].u_lane_rx.u_test_sync.stage2\[0\]$_DFF_PP0_}
puts "renamed [$driver getName] and [$before getName]"
write_db $env(CASE_DIR)/design.odb
