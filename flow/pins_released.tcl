source flow/settings.tcl

# PINS OF THE RELEASED LEF
# Releases 1.0 and 1.1 put every pin where the committed LEF has it, so that a chip placed against that LEF
# stays valid. The regions of flow/pins.tcl alone are not enough: place_pins slides the west groups along
# their regions toward the netlist's cells.
set pins {}
set name ""
set file [open $env(FIXED_LEF)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    set name $pin
  } elseif {$name ne "" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set pin_layer $layer
  } elseif {$name ne "" && ![dict exists $pins $name] && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
    dict set pins $name [list $pin_layer $x1 $y1 $x2 $y2]
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> ended] && $ended eq $name} {
    set name ""
  }
}
close $file

set ports [lmap port [get_ports *] {get_full_name $port}]
set missing [lmap port $ports {expr {[dict exists $pins $port] ? [continue] : $port}}]
if {[llength $missing]} {
  error "$env(FIXED_LEF) has no pin for [llength $missing] ports: [lrange $missing 0 9]"
}

foreach port $ports {
  lassign [dict get $pins $port] layer x1 y1 x2 y2
  place_pin -pin_name $port -layer $layer -location [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] \
    -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]] -placed_status
}
puts "placed [llength $ports] pins as in $env(FIXED_LEF)"

save_step pins
