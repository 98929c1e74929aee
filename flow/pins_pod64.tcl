source flow/settings.tcl

# PIN REGIONS
# Lanes and PHY transmit on the west edge (lanes in the north half, lane 0 at the top), the fabric on the
# east edge (injection beside the spine, delivery beside the receive buffer), APB, clocks, reset and scan on
# the north edge west of the dedup macro. Horizontal pins go on M4, vertical ones on M5.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_height [ord::dbu_to_microns [$die dy]]
set core [$block getCoreArea]

proc port_names {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]
}

# the box around all macros of one master, in um
proc macro_box {master} {
  set boxes [lmap inst [instances_of $master] {$inst getBBox}]
  list [ord::dbu_to_microns [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]] \
       [ord::dbu_to_microns [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]] \
       [ord::dbu_to_microns [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]] \
       [ord::dbu_to_microns [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]]
}

proc region {edge from to} {
  format "%s:%.2f-%.2f" $edge $from $to
}

# Lanes: each bus stays in bit order, with the lane's clock, reset and valid in its middle
set half [expr {$die_height / 2}]
set lane_span [expr {($die_height - 2.0 - $half) / 4}]
foreach lane {0 1 2 3} {
  set data [port_names rx_data$lane*]
  set pins [concat [lrange $data 0 31] rx_clk$lane rx_rst_n$lane rx_valid$lane [lrange $data 32 63]]
  set top [expr {$die_height - 2.0 - $lane * $lane_span}]
  set_io_pin_constraint -pin_names $pins -region [region left [expr {$top - $lane_span + 0.5}] $top]
  set_io_pin_constraint -pin_names $pins -group -order
}

# PHY transmit: on the west end of the south field's street, where the egress gathers the window's read data
set rows {}
foreach inst [instances_of fakeram_256x128] {
  if {[string match *u_window.* [$inst getName]]} {
    set box [$inst getBBox]
    lappend rows [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
  }
}
set lower_top [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 1}]]
set upper_bottom [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 0}]]
set street_middle [expr {($lower_top + $upper_bottom) / 2}]
setting phy_span 40.0
set phy [concat [port_names phy_tx_data*] phy_tx_valid phy_tx_ready]
set_io_pin_constraint -pin_names $phy -region [region left [expr {$street_middle - $phy_span / 2}] [expr {$street_middle + $phy_span / 2}]]
set_io_pin_constraint -pin_names $phy -group -order

# Fabric injection in front of the spine, delivery in front of the receive buffer's strip
lassign [macro_box fakeram7_256x32] meta_left meta_bottom meta_right meta_top
lassign [macro_box fakeram_256x64] buffer_left buffer_bottom buffer_right buffer_top
set spine_bottom [expr {$meta_top + 1.0}]
setting delivery_share 0.55
set band_bottom [expr {$die_height - 2.0 - ($die_height - 2.0 - $spine_bottom) * $delivery_share}]

set injection [concat [port_names fab_in_data*] [port_names fab_in_chip*] [port_names fab_in_len*] fab_in_valid fab_in_ready]
set_io_pin_constraint -pin_names $injection -region [region right $spine_bottom $band_bottom]
set_io_pin_constraint -pin_names $injection -group -order

set delivery [concat [port_names fab_out_data*] [port_names fab_out_chip*] [port_names fab_out_len*] fab_out_valid fab_out_ready]
set_io_pin_constraint -pin_names $delivery -region [region right [expr {$band_bottom + 0.5}] [expr {$die_height - 2.0}]]
set_io_pin_constraint -pin_names $delivery -group -order

# North edge, just west of the dedup macro: core clock and reset in the middle of the APB and scan ports.
# The core clock's tree starts at its pin, so the group stands as far east as the macros allow. Left to the
# pin placer anywhere west of the dedup macro, it went to the corner (core_clk at x = 18 um), and the tree
# reached 426 ps at SS against 389 ps with the pin at x = 94 um.
lassign [macro_box fakeram7_64x256] dedup_left
set apb [concat apb_clk apb_rst_n apb_psel apb_penable apb_pwrite [port_names apb_paddr*] \
  [port_names apb_pwdata*] [port_names apb_prdata*] apb_pready apb_pslverr]
set test [concat scan_mode scan_en [port_names scan_in*] [port_names scan_out*]]
set north [concat $test core_clk core_rst_n $apb]
setting north_span 12.0
set_io_pin_constraint -pin_names $north -region [region top [expr {$dedup_left - 2.0 - $north_span}] [expr {$dedup_left - 2.0}]]
set_io_pin_constraint -pin_names $north -group -order

place_pins -hor_layers M4 -ver_layers M5

save_step pins
