# After the tree: port budgets from its mean arrival, then setup and hold repair at both corners

set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# Supplies of the repair buffers, and the SLVT share after the Vt swaps
global_connect
source $::env(FLOW_COMMON)/vt_share.tcl
