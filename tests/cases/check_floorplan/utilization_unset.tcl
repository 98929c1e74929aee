# fails: utilization *no target
# The copy of the flow scripts no longer sets the utilization target, so the check cannot run.
foreach path [glob $env(CASE_DIR)/flow/*.tcl] {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set text [regsub -all -line {^\s*set utilization .*$} $text {}]
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}
