source [file join [file dirname [info script]] lib.tcl]

set slvt_limit 28.0

run_checks check_vt_util {
  set block [load_design]
  puts "check_vt_util: [$block getName] from $env(INPUT)"

  # SLVT SHARE
  # Logic cells only: taps, endcaps and fillers have no threshold flavour that matters.
  set counts [dict create L 0 R 0 SL 0 other 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[cell_kind $master] ne "standard"} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
      dict incr counts $flavour
    } else {
      dict incr counts other
    }
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  if {!$total} {
    fail "slvt share" "no standard cells"
  } else {
    set share [expr {100.0 * [dict get $counts SL] / $total}]
    judge "slvt share" [expr {$share <= $slvt_limit}] [format "%.1f%% of %d cells (limit %.0f%%); LVT %d, RVT %d, SLVT %d, other %d" \
      $share $total $slvt_limit [dict get $counts L] [dict get $counts R] [dict get $counts SL] [dict get $counts other]]
  }

  check_utilization $block
  check_outline $block
}
