# fails: scan chains.*chain 0 forks
# The sixth flop of chain 1 takes its SI from the net that feeds the sixth flop of chain 0, so one output
# drives two scan inputs.
read_db $env(INPUT)
set block [ord::get_db_block]

# SI pin of the chain's sixth flop, through the port buffers
proc sixth_pin {block chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set pins {}
  while {[llength $pins] < 6} {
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
  lindex $pins end
}

set shared [[sixth_pin $block 0] getNet]
set moved [sixth_pin $block 1]
$moved disconnect
$moved connect $shared
puts "[[$moved getInst] getName] now shares [$shared getName]"
write_db $env(CASE_DIR)/design.odb
