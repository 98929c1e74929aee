source flow/settings.tcl

# OUTLINE
# Core at 66% utilization, aspect 1.4 (taller than wide, long edges west and east), rounded to whole sites
# and rows. The standard-cell area comes from the layout settings of the release.
setting cell_area_estimate 17364.0
set utilization 0.66
set aspect 1.4
set site_width 0.054
set row_height 0.270
set margin 1.08

set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set core_area [expr {($macro_area + $cell_area_estimate) / $utilization}]
set core_width [expr {sqrt($core_area / $aspect)}]
set sites [expr {int(ceil($core_width / $site_width))}]
set rows [expr {int(ceil($core_width * $aspect / $row_height))}]
initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites -core_space $margin
source $env(PLATFORM_DIR)/openRoad/make_tracks.tcl
align_tracks
set_routing_layers -signal M2-M7 -clock M4-M7

set core [[ord::get_db_block] getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]
puts "core [format %.3f $core_width] x [format %.3f $core_height] um, macros [format %.0f $macro_area] um2"

# MACRO PLACEMENT
# Positions are in um from the core's lower left corner, snapped to sites and rows. MY turns a macro's pins
# (all on its left edge) to the right, so two macros of a pair face the channel between them.
proc place_macro_at {inst x y orient} {
  set x [expr {floor($x / $::site_width + 1e-6) * $::site_width + $::core_x}]
  set y [expr {round($y / $::row_height) * $::row_height + $::core_y}]
  # The SRAMs' signal pins lie on the M4 track pitch counted from the macro's origin. The origin is moved up
  # onto a multiple of that pitch (down where the core's top edge is in the way), or the router finds no
  # access to any of the pins.
  # Flipped upside down (MX, R180), the pins sit half a pitch off, so the origin goes half a pitch up too.
  set pitch 0.048
  set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
  set top [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] yMax]]
  set shift [expr {$orient in {MX R180} ? $pitch / 2 : 0.0}]
  set y [expr {ceil(($y - $shift) / $pitch - 1e-6) * $pitch + $shift}]
  if {$y + $height > $top + 1e-6} {
    set y [expr {$y - $pitch}]
  }
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}

# The macros of one memory by master and instance path, in path order (bank, then half)
proc macros_of {master {path *}} {
  set found {}
  foreach inst [instances_of $master] {
    if {[string match $path [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}

# The instance that holds both macros of a bank: the path without the wrapper and the macro
proc bank_of {inst} {
  join [lrange [split [$inst getName] .] 0 end-2] .
}

# Width rounded up to whole sites, so that macros placed back to back never overlap. The SRAMs' M4 supply
# pins run to their side edges, so back to back they need the wide-metal spacing of M4 (0.072 um) between them.
proc macro_size {inst} {
  set master [$inst getMaster]
  set width [expr {[ord::dbu_to_microns [$master getWidth]] + 0.072}]
  list [snap_up $width $::site_width] [ord::dbu_to_microns [$master getHeight]]
}

# SOUTH FIELD
# Slot metadata: two columns of four facing a shared channel, flush with the east edge
set metadata [macros_of fakeram7_256x32]
lassign [macro_size [lindex $metadata 0]] meta_width meta_height
setting meta_channel 8.3
set meta_row_pitch [snap_up $meta_height $row_height]
set east_column [expr {$core_width - [ord::dbu_to_microns [[[lindex $metadata 0] getMaster] getWidth]]}]
set east_column [expr {floor($east_column / $site_width) * $site_width}]
set west_column [expr {$east_column - $meta_channel - $meta_width}]
set index 0
foreach inst $metadata {
  set y [expr {($index % 4) * $meta_row_pitch}]
  if {$index < 4} {
    place_macro_at $inst $west_column $y MY
  } else {
    place_macro_at $inst $east_column $y R0
  }
  incr index
}

# Retransmit data: eight banks of two macros, as two rows of four facing pairs. A bank's address, write data
# and read mux registers sit in its pair's channel, and the pairs stand back to back. The PHY egress strip is
# west of the field, and the channels share what is left up to the metadata.
# The lower row stands upside down and a street separates the rows, so the read pins (the lower 37 um of each
# macro) of both rows face the street, where the read multiplexer gathers one bit from all eight banks.
# Synthesis builds that multiplexer in three groups (banks 0 to 2, 3 to 5, 6 and 7), so the banks take their
# slots by group: bank_order lists the bank of each slot, lower row west to east, then the upper row.
set retransmit [macros_of fakeram_256x128 *u_window.*]
lassign [macro_size [lindex $retransmit 0]] data_width data_height
setting egress_width 28.0
setting bank_street 10.8
setting bank_order {6 0 2 4 7 1 3 5}
set bank_channel [expr {floor(($west_column - $egress_width - 8 * $data_width) / 4 / $site_width) * $site_width}]
set bank_pitch [expr {2 * $data_width + $bank_channel}]
set data_row_pitch [snap_up $data_height $row_height]
set bank 0
foreach {low high} $retransmit {
  if {[bank_of $low] ne [bank_of $high]} {
    error "[$low getName] and [$high getName] are not one bank"
  }
  set slot [lsearch -exact $bank_order $bank]
  set x [expr {$egress_width + ($slot % 4) * $bank_pitch}]
  set y [expr {($slot / 4) * ($data_row_pitch + $bank_street)}]
  set orients {MY R0}
  if {$slot < 4} {
    set orients {R180 MX}
  }
  place_macro_at $low $x $y [lindex $orients 0]
  place_macro_at $high [expr {$x + $data_width + $bank_channel}] $y [lindex $orients 1]
  incr bank
}
set field_top [expr {2 * $data_row_pitch + $bank_street}]

# INJECTION QUEUE
# Two banks of two macros at the east end of the spine, beside the injection pins: a row of two facing pairs
# flush with the east edge, a street of 16 rows above the south field. Their read pins (the lower 37 um) face that street,
# where the read bus turns west to the egress over the south field.
set queue [macros_of fakeram_256x128 *u_queue.*]
setting queue_channel 10.8
setting queue_street 4.32
set queue_pitch [expr {2 * $data_width + $queue_channel}]
set queue_west [expr {floor(($core_width - [llength $queue] / 2 * $queue_pitch) / $site_width) * $site_width}]
set queue_bottom [expr {$field_top + $queue_street}]
set bank 0
foreach {low high} $queue {
  if {[bank_of $low] ne [bank_of $high]} {
    error "[$low getName] and [$high getName] are not one bank"
  }
  set x [expr {$queue_west + $bank * $queue_pitch}]
  place_macro_at $low $x $queue_bottom MY
  place_macro_at $high [expr {$x + $data_width + $queue_channel}] $queue_bottom R0
  incr bank
}
set queue_top [expr {$queue_bottom + $data_row_pitch}]

# NORTH BAND
# Receive buffer: two banks, each a 2 x 2 block of facing pairs, flush with the north edge and short of the
# east edge by the delivery registers' strip. The dedup bitmap stands west of it, pins toward the deskew.
set buffer [macros_of fakeram_256x64]
lassign [macro_size [lindex $buffer 0]] buffer_width buffer_height
setting buffer_channel 10.0
setting delivery_width 16.0
set buffer_row_pitch [snap_up $buffer_height $row_height]
set buffer_top [expr {floor(($core_height - $buffer_height) / $row_height) * $row_height}]
set buffer_pair [expr {2 * $buffer_width + $buffer_channel}]
set buffer_west [expr {$core_width - $delivery_width - 2 * $buffer_pair}]
set index 0
foreach {left right} $buffer {
  set column [expr {$index / 2}]
  set y [expr {$buffer_top - ($index % 2) * $buffer_row_pitch}]
  set x [expr {$buffer_west + $column * $buffer_pair}]
  place_macro_at $left $x $y MY
  place_macro_at $right [expr {$x + $buffer_width + $buffer_channel}] $y R0
  incr index
}
set band_bottom [expr {$buffer_top - $buffer_row_pitch}]
setting queue_gap_north 8.0
if {$queue_top + $queue_gap_north > $band_bottom} {
  error "the injection queue reaches up to [format %.2f $queue_top] um, within $queue_gap_north um of the north band"
}

set dedup [lindex [macros_of fakeram7_64x256] 0]
lassign [macro_size $dedup] dedup_width dedup_height
setting dedup_gap 20.0
place_macro_at $dedup [expr {$buffer_west - $dedup_gap - $dedup_width}] \
  [expr {floor(($core_height - $dedup_height) / $row_height) * $row_height}] R0

puts "bank channels [format %.2f $bank_channel] um, south field to y [format %.2f $field_top], queue from x [format %.2f $queue_west] y [format %.2f $queue_bottom] to [format %.2f $queue_top], north band from y [format %.2f $band_bottom]"

# Macros must not overlap, and each edge is either flush with the core or 14 um or more away from it, so that
# no row piece between them is left without a tap.
set macros [lmap inst [[ord::get_db_block] getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
  set box [$inst getBBox]
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
  foreach gap [list [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}] \
                    [expr {[$box yMin] - [$core yMin]}] [expr {[$core yMax] - [$box yMax]}]] {
    set gap [ord::dbu_to_microns $gap]
    if {$gap >= $row_height && $gap < 14.0} {
      error "[$inst getName] stands [format %.2f $gap] um from a core edge"
    }
  }
}

# ROWS AND TAPS
# Rows stop 1 um short of the macros, so their edge pins stay reachable.
tapcell -distance 14 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x 1.08 -halo_width_y 0.54

# Soft blockages over the pin side of every macro keep the placer's logic back and leave the room for the hold
# buffers that the macro inputs will need.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set reach [ord::microns_to_dbu 3.0]
  if {[$inst getOrient] in {MY R180}} {
    set blockage [odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]
  } else {
    set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $reach}] [$box yMin] [$box xMin] [$box yMax]]
  }
  $blockage setSoft
}

save_step floorplan
