# OUTLINE
# The routed standard-cell area of the derivative's first layout at its final netlist: 20,942 um2 of cells,
# spares included, and 453 um2 of taps.
set derivative(cell_area_estimate) 21395.0

# ROUTING
# With a quarter of each layer held back, global routing after repair left an overflow of 6,666 at the
# mouths of the south field's bank channels, where the retransmit read logic sits, and its detours cost one
# SRAM read path 178 ps. A fifth leaves 1,519, and detailed routing still ends without violations.
set derivative(routing_adjustment) 0.20
