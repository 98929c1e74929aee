# OUTLINE
# The routed standard-cell area of the derivative's first layout at its final netlist: 20,942 um2 of cells,
# spares included, and 453 um2 of taps.
set derivative(cell_area_estimate) 21395.0

# SOUTH FIELD
# The read multiplexer joins one bit of all eight banks, so with every read pin in the lower 37 um of its
# macro the read nets of the lower row crossed the pairs at their foot on M6 alone (the SRAMs block M1 to M4),
# and global routing overflowed there. The lower row stands upside down and a street of 40 rows separates
# the rows, so the read pins of both rows face the street, where all routing layers are free.
set derivative(bank_street) 10.8
set derivative(bank_lower_flip) 1

# POWER
# The metadata SRAMs draw 5.8 mW each on 8.4 x 42 um, and the east strip that holds them lies farthest from
# the bumps of VDD. Their M5 straps are wider and three times as dense as over the other SRAMs.
set derivative(dense_macros) fakeram7_256x32

# ROUTING
# A fifth of each layer's tracks is held back for the detailed router instead of a quarter. The margin at
# the SRAM read paths no longer rests on it: with a quarter, setup still holds by 9.7 ps after the timing ECO.
set derivative(routing_adjustment) 0.20
