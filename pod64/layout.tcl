# OUTLINE
# Release 1.1's RTL at 64 destinations synthesizes to 16,381 um2 of standard cells, against 12,751 for
# release 1.0, whose routed layout grew by the ratio of its estimate below (1.36). The spare cells add about
# 250 um2.
set derivative(cell_area_estimate) 22560.0

# ROUTING
# With a quarter of each layer held back, global routing after repair left an overflow of 6,666 at the
# mouths of the south field's bank channels, where the retransmit read logic sits, and its detours cost one
# SRAM read path 178 ps. A fifth leaves 1,519, and detailed routing still ends without violations.
set derivative(routing_adjustment) 0.20
