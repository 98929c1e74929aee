source flow/settings.tcl

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, M5, M6 and M7 straps every 5.4 um, and the mesh on M8 and M9, whose M9 straps are the
# block's supply pins. Each connect joins neighbouring layers only: a stack from M5 straight to
# M8 leaves an M6 piece as tall as the M8 strap, over the M6 width limit of 0.64 um.
# M8 and M9 carry no signals, so their straps are 1.8 um wide, under the 2 um width limit, and 1 um apart,
# the spacing for wide metal. The SRAMs draw their current through the M6 and M7 straps: with those every
# 10.8 um, the macros on the east edge saw 3.4% of drop. A row between two macros reaches the grid only
# through the M5 straps that cross it: with those every 10.8 um, two root clock buffers at the end of such a
# row between the receive buffer's SRAMs saw 2.03% of drop on VSS.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.6 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.6 -pitch 5.4 -offset 8.1
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.6 -pitch 5.4 -offset 8.1
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.0 -pitch 5.6 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 1.0 -pitch 5.6 -offset 1.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays break the cut spacing rules from V6 up, so these cuts get explicit pitches.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRIDS
# The SRAMs' supply pins are M4 straps across their whole width. M5 straps over each macro pick them up and
# join the core's M6 straps, which run over the macros.
set sram_masters [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
  expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}
}]]
setting dense_macros {}
set sram_masters [lmap master $sram_masters {expr {$master in $dense_macros ? [continue] : $master}}]
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters -halo {1.0 0.0 1.0 0.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.6 -pitch 5.4 -offset 1.35
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Macros that draw more current for their area get wider and denser M5 straps, because most of their drop
# lies in the M5 pieces between the macro's M4 pins and the first M6 strap.
if {[llength $dense_macros]} {
  setting dense_strap_width 0.216
  setting dense_strap_pitch 1.8
  define_pdn_grid -name dense -voltage_domains CORE -macro -cells $dense_macros -halo {1.0 0.0 1.0 0.0}
  add_pdn_stripe -grid dense -layer M5 -width $dense_strap_width -spacing 0.6 -pitch $dense_strap_pitch -offset 1.35
  add_pdn_connect -grid dense -layers {M4 M5}
  add_pdn_connect -grid dense -layers {M5 M6}
}

pdngen

save_step pdn
