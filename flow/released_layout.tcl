# REPAIR
# With the deskew and release mends, the repair on global routes stopped short of setup in releases 1.0 and
# 1.1 with a fifth of the core free, because it judged further steps too costly in area. The hook sets that
# trade for every stage of these two releases.
source $env(REPAIR_HOOK)

# TIMING REPAIR AFTER THE TREE
# The dedup range check lost 8 to 12 ps from the estimate after the tree to the extracted layout, and the
# repair after the tree aimed at no margin. It aims at 20 ps in these two releases.
set derivative(cts_setup_margin) 20
