# Vt mix of the standard cells and leakage at TT

read_db $::env(METRIC_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cells by Vt
# Decaps have the filler class in the kit's LEF, so they are told apart by name.
# Fillers, decaps, taps and the SRAMs are counted but kept out of the shares.
foreach group {LVT RVT SLVT filler decap tap sram} {
  set count($group) 0
  set area($group) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {[$master isBlock]} {
    set group sram
  } elseif {[string match DECAP* $name]} {
    set group decap
  } elseif {$type eq "CORE_SPACER"} {
    set group filler
  } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    set group tap
  } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> suffix]} {
    set group [dict get {L LVT R RVT SL SLVT} $suffix]
  } else {
    error "$name ([$inst getName]) has no Vt in its name"
  }
  incr count($group)
  set area($group) [expr {$area($group) + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

set cells [expr {$count(LVT) + $count(RVT) + $count(SLVT)}]
set cell_area [expr {$area(LVT) + $area(RVT) + $area(SLVT)}]
if {$cells == 0} { error "no standard cells with a Vt" }

# TT libraries, every Vt
# The SRAM has only its typical view, which is read as it is.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {AO INVBUF OA SIMPLE SEQ} {
  foreach vt {LVT RVT SLVT} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib

# Leakage
# No activity is set, so only the leakage column of the report means anything.
# design_power lists internal, switching, leakage and total power for the design, then the same four
# for the sequential, combinational, clock, macro and pad groups.
report_power
set power [sta::design_power [sta::cmd_scene]]
set leakage [expr {1e3 * [lindex $power 2]}]
set sram_leakage [expr {1e3 * [lindex $power 18]}]
set cell_leakage [expr {$leakage - $sram_leakage}]

# Targets, unless the environment gives others
proc limit {name default} {
  if {![info exists ::env($name)]} { return $default }
  if {![string is double -strict $::env($name)]} { error "$name is not a number: $::env($name)" }
  return $::env($name)
}
set slvt_limit [limit SLVT_MAX_PCT 25]
set rvt_limit [limit RVT_MIN_PCT 30]

set lines {}
proc result {name value} {
  lappend ::lines "vt $name $value"
  puts "vt $name $value"
}
result cells $cells
result cell_area_um2 [format %.1f $cell_area]
foreach vt {LVT RVT SLVT} {
  set key [string tolower $vt]
  set share($vt) [format %.1f [expr {100.0 * $count($vt) / $cells}]]
  result ${key}_count $count($vt)
  result ${key}_count_pct $share($vt)
  result ${key}_area_pct [format %.1f [expr {100.0 * $area($vt) / $cell_area}]]
}
foreach group {filler decap tap sram} {
  result excluded_${group}s $count($group)
}
result leakage_mw [format %.4f $leakage]
result leakage_cells_mw [format %.4f $cell_leakage]
result leakage_srams_mw [format %.4f $sram_leakage]
result slvt_limit_pct $slvt_limit
result rvt_limit_pct $rvt_limit

set status [expr {$share(SLVT) <= $slvt_limit && $share(RVT) >= $rvt_limit ? "pass" : "fail"}]
result status $status

set out [open $::env(METRIC_RESULT) w]
puts $out [join $lines \n]
close $out
if {$status ne "pass"} { exit 1 }
