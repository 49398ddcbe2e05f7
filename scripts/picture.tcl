# Instance boxes of a database by unit, for scripts/picture.py: openroad with DB and BOXES set
read_db $::env(DB)
set block [ord::get_db_block]
set out [open $::env(BOXES) w]

proc um {value} { return [ord::dbu_to_microns $value] }

set die [$block getDieArea]
puts $out "die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP" || [$master getType] eq "ENDCAP"} { continue }
  set unit other
  if {[$master isBlock]} {
    set unit sram
  } elseif {[regexp {^(u_[a-z_0-9]+)\.} [$inst getName] -> prefix]} {
    set unit $prefix
  }
  set box [$inst getBBox]
  puts $out "$unit [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}
close $out
exit
