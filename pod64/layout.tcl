# OUTLINE
# The routed standard-cell area of a first layout with the injection queue: 24,074 um2 of cells, spares
# included, and 539 um2 of taps.
set derivative(cell_area_estimate) 24600.0

# POWER
# The metadata SRAMs draw 5.8 mW each on 8.4 x 42 um, and the east strip that holds them lies farthest from
# the bumps of VDD. Their M5 straps are wider and three times as dense as over the other SRAMs.
set derivative(dense_macros) fakeram7_256x32

# ROUTING
# A fifth of each layer's tracks is held back for the detailed router instead of a quarter. The margin at
# the SRAM read paths no longer rests on it: with a quarter, setup still holds by 9.7 ps after the timing ECO.
set derivative(routing_adjustment) 0.20

# TIMING REPAIR AFTER THE TREE
# With the deskew's second grouping (record 38) the dedup range check read -40.3 ps on the extracted layout,
# with its capture clock 55 ps ahead of its launch clock, and the repair after the tree had aimed at no
# margin. It aims at 20 ps here, as in releases 1.0 and 1.1 for the same path.
set derivative(cts_setup_margin) 20
