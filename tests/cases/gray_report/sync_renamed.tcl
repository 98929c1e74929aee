# fails: synchronizers .*neither Gray nor static
# Lane 2's AM_INTERVAL synchronizer is renamed u_config_sync, as if a new multi-bit crossing had been added
# that the report does not know as Gray or static.
read_db $env(INPUT)
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string first {g_lane\[2\].u_lane_rx.u_interval_sync.} $name] == 0} {
    $inst rename [string map {u_interval_sync u_config_sync} $name]
    incr renamed
  }
}
if {$renamed == 0} {
  error "no AM_INTERVAL synchronizer in lane 2"
}
puts "renamed $renamed cells"
write_db $env(CASE_DIR)/design.odb
