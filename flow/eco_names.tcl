# Net names that the parasitics reader can resolve, ahead of the ECO's extraction
# OpenSTA's SPEF reader finds no net that shares its name with an instance: it warns STA-1652
# for each of that net's nodes and the net is timed with no wire at all. The clock leaf split
# names its buffer and its net alike, so each such net is renamed with the suffix _net. Only
# names change; wires and cells stay as routed.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_base.odb 5_1_grt.sdc

set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} { continue }
  set new "${name}_net"
  if {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
    utl::error FLW 932 "net $name shares its name with an instance and $new is taken"
  }
  $net rename $new
  utl::report "ECO names: net $name renamed $new"
  incr renamed
}
utl::report "ECO names: $renamed nets renamed"
orfs_write_db $::env(RESULTS_DIR)/5_2_route_base.odb
