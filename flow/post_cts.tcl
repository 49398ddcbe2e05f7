source $::env(CPR_FLOW)/clock_tree.tcl
source $::env(CPR_FLOW)/scan_reorder.tcl

# Port budgets again, now against the built tree, then setup and hold repair
set ::clock_tree_built 1
source $::env(CPR_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
source $::env(CPR_FLOW)/clock_trim.tcl
source $::env(CPR_FLOW)/clock_leaves.tcl
repair_timing_helper
detailed_placement
check_placement -verbose
