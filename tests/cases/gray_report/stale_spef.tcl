# fails: extracted from another database
# A routed database beside a SPEF that the final stage extracted from another one. One net gets a short M2
# wire, which makes the database count as routed, so the report looks for the corner's SPEF in the case's
# folder. Both SPEFs are there, with the stamp of the good database, which is not this one.
source scripts/lib.tcl
set block [load_design]
set tech [ord::get_db_tech]
set net [$block findNet [get_full_name [lindex [get_nets -of_objects [lindex [get_ports fab_out_ready] 0]] 0]]]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M2] ROUTED
$encoder addPoint 10000 10000
$encoder addPoint 12000 10000
$encoder end
write_db $env(CASE_DIR)/design.odb
foreach corner {slow fast} {
  set channel [open $env(CASE_DIR)/[$block getName]_$corner.spef w]
  puts $channel "*SPEF \"IEEE 1481-1998\""
  close $channel
}
set channel [open $env(CASE_DIR)/spef_source.md5 w]
puts $channel [lindex [exec md5sum $env(INPUT)] 0]
close $channel
