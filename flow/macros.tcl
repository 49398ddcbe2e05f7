# SRAM array: 4 x 2 against the south edge, centred

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros [$inst getName] }
}
set macros [lsort -dictionary $macros]
if {[llength $macros] != 8} {
  utl::error FLW 910 "expected 8 SRAMs, found [llength $macros]"
}

set master [[$block findInst [lindex $macros 0]] getMaster]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]
set channel $::env(CPR_MACRO_CHANNEL)

# Columns 0 and 1 face the west channel, 2 and 3 the east one, so 1 and 2 stand back to back.
# A read touches macros a, a+1, a+4 and a+5 (mod 8), so {0 1 4 5} share one channel and {2 3 6 7} the other.
set array_width [expr {4 * $macro_width + 2 * $channel}]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_center [expr {double([$core xMin] + [$core xMax]) / 2 / $dbu}]
set left [expr {$core_center - $array_width / 2}]
set column_x [list $left \
  [expr {$left + $macro_width + $channel}] \
  [expr {$left + 2 * $macro_width + $channel}] \
  [expr {$left + 3 * $macro_width + 2 * $channel}]]

# Pins are on the west edge at R0: MY and R180 turn them east.
set slots {
  0 {0 0 MY}   1 {1 0 R0}   2 {2 0 MY}   3 {3 0 R0}
  4 {0 1 R180} 5 {1 1 MX}   6 {2 1 R180} 7 {3 1 MX}
}
# place_macro moves each one up onto the M4 tracks, so the upper row starts where the lower one ends
set row_y [list $core_bottom $core_bottom]
foreach {index slot} $slots {
  lassign $slot column row orient
  set x [lindex $column_x $column]
  set y [lindex $row_y $row]
  set name [lindex $macros $index]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  set top [expr {double([[[$block findInst $name] getBBox] yMax]) / $dbu}]
  if {$row == 0 && $top > [lindex $row_y 1]} { lset row_y 1 $top }
  utl::report [format "SRAM %d %s at %.3f %.3f %s" $index $name $x $y $orient]
}
