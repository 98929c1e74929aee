# REPAIR
# With the deskew and release mends, the repair on global routes stopped short of setup in releases 1.0 and
# 1.1 with a fifth of the core free, because it judged further steps too costly in area. The hook sets that
# trade for every stage of these two releases.
source $env(REPAIR_HOOK)
