# fails: scan chains.*chain 0 spans clocks
# The sixth flops of chains 0 (core_clk) and 8 (rx_clk0) trade places: their SI pins and the SI pins that
# their outputs fed are swapped, so chain 0 runs through one rx_clk0 flop and chain 8 through one core_clk flop.
read_db $env(INPUT)
set block [ord::get_db_block]

# SI pins of a chain in order, through the port buffers
proc chain_pins {block chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set pins {}
  while {[llength $pins] < 8} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend pins $iterm
        set next [[[$iterm getInst] findITerm QN] getNet]
      }
    }
    if {$next eq ""} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set next [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    set net $next
  }
  return $pins
}

set core [chain_pins $block 0]
set lane [chain_pins $block 8]
set core_in [[lindex $core 5] getNet]
set lane_in [[lindex $lane 5] getNet]
set core_out [[[[lindex $core 5] getInst] findITerm QN] getNet]
set lane_out [[[[lindex $lane 5] getInst] findITerm QN] getNet]
foreach iterm [list [lindex $core 5] [lindex $lane 5] [lindex $core 6] [lindex $lane 6]] {
  $iterm disconnect
}
[lindex $core 5] connect $lane_in
[lindex $lane 5] connect $core_in
[lindex $core 6] connect $lane_out
[lindex $lane 6] connect $core_out
puts "swapped [[[lindex $core 5] getInst] getName] and [[[lindex $lane 5] getInst] getName]"
write_db $env(CASE_DIR)/design.odb
