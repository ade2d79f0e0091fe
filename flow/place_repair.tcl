# SETUP REPAIR AT PLACEMENT
# Flat synthesis leaves some wide adders as ripple chains, which miss the
# core clock at placement. Sizing and threshold swaps on those chains come
# here, before the tree, so that placed timing shows what the layout reaches.
# The SDC is read again, since the scan ports follow the chain clocks only
# once the chains are stitched.
read_sdc $::env(FUNC_SDC)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -verbose
detailed_placement
check_placement -verbose

global_connect
