source [file join [file dirname [info script]] .. lib.tcl]

# NETLIST AND CHAINS
# The testbench takes each chain's length and polarity from the database, so it checks the netlist's
# shifting against the layout's own stitching.
run_checks write_netlist {
  set output_dir [require_env OUTPUT_DIR]
  set block [load_design]
  file mkdir $output_dir

  # The routed layout holds filler cells, which have no simulation model. They are dropped from this
  # session's copy only, and the database is never written back.
  foreach inst [$block getInsts] {
    if {[cell_kind [$inst getMaster]] eq "filler"} {
      odb::dbInst_destroy $inst
    }
  }
  write_verilog [file join $output_dir lnk_port.v]

  set lengths {}
  set polarities {}
  for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    lassign [trace_chain $block $chain] flops inversions
    lappend lengths [llength $flops]
    lappend polarities [expr {$inversions % 2}]
  }
  if {!$chain} {
    error "no scan_in ports"
  }
  set handle [open [file join $output_dir chains.svh] w]
  puts $handle "localparam int CHAINS = $chain;"
  puts $handle "localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
  puts $handle "localparam bit INVERTED \[CHAINS\] = '{[join $polarities {, }]};"
  close $handle
  pass chains "$chain chains, lengths [join $lengths { }], inverted [join $polarities {}]"
}
