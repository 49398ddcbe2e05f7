# Utilization and outline

read_db $::env(METRIC_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set core_area [expr {$core_width * $core_height}]
if {$core_area <= 0} { error "the database has no core area" }

# Cell and macro area
# Fillers and decaps (both of the filler class) are left out, taps are counted.
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
if {$cells == 0} { error "no standard cells" }
if {$macro_area >= $core_area} { error "the macros cover the core" }

set utilization [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
set cell_utilization [format %.2f [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]

# Bounds, only when given
set status pass
foreach {name sense} {UTILIZATION_MAX_PCT max UTILIZATION_MIN_PCT min} {
  set bound($sense) none
  if {![info exists ::env($name)] || $::env($name) eq ""} continue
  if {![string is double -strict $::env($name)]} { error "$name is not a number: $::env($name)" }
  set bound($sense) $::env($name)
  if {$sense eq "max" && $utilization > $bound(max)} { set status fail }
  if {$sense eq "min" && $utilization < $bound(min)} { set status fail }
}

set lines {}
proc result {name value} {
  lappend ::lines "utilization $name $value"
  puts "utilization $name $value"
}
result die_width_um [format %.2f $die_width]
result die_height_um [format %.2f $die_height]
result core_width_um [format %.2f $core_width]
result core_height_um [format %.2f $core_height]
result aspect [format %.3f [expr {$core_width / $core_height}]]
result cells $cells
result cell_area_um2 [format %.1f $cell_area]
result macro_area_um2 [format %.1f $macro_area]
result core_area_um2 [format %.1f $core_area]
result utilization_pct $utilization
result cell_utilization_pct $cell_utilization
result max_limit_pct $bound(max)
result min_limit_pct $bound(min)
result status $status

set out [open $::env(METRIC_RESULT) w]
puts $out [join $lines \n]
close $out
if {$status ne "pass"} { exit 1 }
