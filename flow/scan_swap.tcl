source flow/settings.tcl

# SCAN FLOPS
# Every DFFHQN becomes the SDFH of the same drive and threshold. The two have different pin lists, which
# swapMaster refuses, so each flop is rebuilt under its own name with its nets moved across. Flops with an
# asynchronous clear (the synchronizers and reset synchronizers) have no scan twin and stay as they are.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [instances_of DFFHQNx*] {
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(.+)$} [[$inst getMaster] getName] -> drive flavor]} continue
  set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped"

set kept [llength [instances_of DFFASRHQN*]]
puts "flops without a scan twin: $kept"

global_connect
save_step scan_swap
