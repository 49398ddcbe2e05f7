source $::env(CPR_FLOW)/clock_tree.tcl

# Port budgets again, now against the built tree; the long leaves split, so that the trim sees
# the latest arrivals they leave, and the tree's padding trimmed; then the leaves that reach far
# split in two, the scan chains reordered by clock leaf, and setup and hold repair
set ::clock_tree_built 1
source $::env(CPR_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
source $::env(CPR_FLOW)/clock_leaves.tcl
source $::env(CPR_FLOW)/clock_trim.tcl
cpr_leaf_reach $::env(CPR_CLOCK_LEAF_REACH)
source $::env(CPR_FLOW)/scan_reorder.tcl
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
