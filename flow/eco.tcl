# Timing ECO on the routed block
# Repair reads sign-off's extracted parasitics for each corner. Only new, resized or moved
# cells may move, and only their nets are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_base.odb 5_route_base.sdc
set_thread_count $::env(NUM_CORES)

set ::clock_tree_built 1
source $::env(CPR_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Parasitics
foreach {corner spef} $::env(CPR_ECO_SPEF) {
  if {![file exists $spef]} { utl::error FLW 930 "no parasitics for $corner: $spef" }
  read_spef -corner $corner $spef
}
report_worst_slack -max
report_worst_slack -min
report_tns

# Cells before the repair
set block [ord::get_db_block]
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(CPR_ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(CPR_ECO_HOLD_MARGIN) -verbose

# Legalise the changed cells around the fixed rest
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)] || [lindex $before($name) 0] ne [[$inst getMaster] getName]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets of every new, resized or moved cell lose their wires
set touched {}
set cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} { continue }
    dict set touched [$net getName] $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::report "ECO: $cells cells changed, [dict size $touched] nets to route again"

global_route -end_incremental
# The routing layers come from the database; the via settings are the detailed route stage's
set via_args ""
append_env_var via_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var via_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var via_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var via_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1 {*}$via_args

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
