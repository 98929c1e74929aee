# OUTLINE
# Release 1.1's RTL at 64 destinations synthesizes to 16,381 um2 of standard cells, against 12,751 for
# release 1.0, whose routed layout grew by the ratio of its estimate below (1.36). The spare cells add about
# 250 um2.
set derivative(cell_area_estimate) 22560.0
