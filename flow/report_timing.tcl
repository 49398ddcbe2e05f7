# Placed timing at the slow corner, from estimated parasitics
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CPR_REPORT_DB) 2_floorplan.sdc
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 2 -digits 1
