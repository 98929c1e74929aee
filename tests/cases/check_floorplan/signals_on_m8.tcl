# fails: signal layers
# The copy of the flow scripts lets signals use M8 in every set_routing_layers command.
foreach path [glob $env(CASE_DIR)/flow/*.tcl] {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set text [regsub -all -- {-signal M2-M7} $text {-signal M2-M8}]
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}
