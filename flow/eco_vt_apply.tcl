# Vt swaps of an ECO that changed nothing else, applied to the routed base
# flow/eco.tcl finds them, but in its session the global router's incremental mode drops the wires
# of every net on a changed cell. Here each master is swapped by odb alone, as in the Vt
# recovery, and every net on a swapped cell must still have its wire.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_base.odb 5_1_grt.sdc

set block [ord::get_db_block]
set in [open $::env(RESULTS_DIR)/5_2_eco_vt.txt]
set swaps [split [string trim [read $in]] \n]
close $in
set count 0
foreach swap $swaps {
  if {$swap eq ""} { continue }
  lassign $swap name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL" || ![$inst swapMaster $master]} {
    utl::error FLW 936 "ECO Vt swap of $name to $master_name failed"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} { continue }
    if {[$net getWire] eq "NULL"} { utl::error FLW 937 "net [$net getName] of $name has no wire" }
  }
  incr count
}
utl::report "ECO: $count Vt swaps applied to the routed base, every wire kept"
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
