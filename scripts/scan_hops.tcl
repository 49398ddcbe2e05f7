# Hold on the scan shift hops of a clock tree database, without their hold buffers
# Run by 'make scan-hops' (CPR_HOPS_DB, default 4_cts.odb). Hold buffers whose whole fan-out is
# scan inputs are removed in memory, and each hop's hold slack at the fast corner (placement
# parasitics) is counted by whether its two flops hang on the same clock leaf net. The database
# is not written. It also counts every hold buffer by where its chain starts and ends.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CPR_HOPS_DB) 4_cts.sdc
set ::clock_tree_built 1
source $::env(CPR_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc cpr_is_hold {inst} { return [string match "hold*" [$inst getName]] }
proc cpr_pin_kind {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  regsub {\[[0-9]+\]$} [[$iterm getMTerm] getName] {} pin
  if {[string match "fakeram*" $master]} { return "SRAM $pin" }
  if {[string match "SDF*" $master]} { return "flop $pin" }
  return logic
}
proc cpr_output_net {inst} {
  foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getNet] } }
  return NULL
}
proc cpr_input_net {inst} {
  foreach iterm [$inst getITerms] { if {[$iterm isInputSignal]} { return [$iterm getNet] } }
  return NULL
}

# Hold buffers by the start and the end of their chain
array set classes {}
set scan_only {}
set hold_count 0
foreach inst [$block getInsts] {
  if {![cpr_is_hold $inst]} { continue }
  incr hold_count
  set net [cpr_input_net $inst]
  set start port
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} { break }
    if {[cpr_is_hold [$driver getInst]]} { set net [cpr_input_net [$driver getInst]]; continue }
    set start [cpr_pin_kind $driver]
    break
  }
  set current $inst
  while {1} {
    set ends {}
    set next ""
    set net [cpr_output_net $current]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      if {[cpr_is_hold [$iterm getInst]]} { set next [$iterm getInst]; continue }
      lappend ends [cpr_pin_kind $iterm]
    }
    if {[llength [$net getBTerms]]} { lappend ends port }
    if {$next ne "" && ![llength $ends]} { set current $next; continue }
    break
  }
  set ends [lsort -unique $ends]
  set class "$start -> [join $ends {, }]"
  incr classes($class)
  if {$ends eq {{flop SI}}} { lappend scan_only [$inst getName] }
}
utl::report "Hold buffers: $hold_count"
foreach class [lsort [array names classes]] {
  utl::report [format "  %-40s %6d" $class $classes($class)]
}

# Hops without their scan-only hold buffers
if {[llength $scan_only]} { remove_buffers {*}$scan_only }
estimate_parasitics -placement
set hops {}
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL"} { continue }
  set net [$si getNet]
  set driver ""
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
  if {$driver eq "" || ![string match SDF* [[[$driver getInst] getMaster] getName]]} { continue }
  set same [expr {[[[$inst findITerm CLK] getNet] getName] eq [[[[$driver getInst] findITerm CLK] getNet] getName]}]
  dict set hops [string map {\\ {}} [$inst getName]] $same
}

set report [file join $::env(REPORTS_DIR) scan_hops.rpt]
sta::redirect_file_begin $report
report_checks -path_delay min -corner fast -to [get_pins -hierarchical */SI] \
  -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 1
sta::redirect_file_end

array set counts {}
foreach same {0 1} { foreach key {all 0 5 15} { set counts($same,$key) 0 } }
set read 0
set file [open $report]
while {[gets $file line] >= 0} {
  if {![regexp {^(\S+)/SI \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> name slack]} { continue }
  set name [string map {\\ {}} $name]
  if {![dict exists $hops $name]} { continue }
  set same [dict get $hops $name]
  incr read
  incr counts($same,all)
  foreach limit {0 5 15} { if {$slack < $limit} { incr counts($same,$limit) } }
}
close $file
if {$read != [dict size $hops]} {
  utl::error FLW 940 "read the slack of $read scan hops of [dict size $hops]"
}
foreach same {1 0} label {"same leaf" "other leaf"} {
  utl::report [format "Scan hops, %-10s %6d, hold slack below 0: %6d, below 5 ps: %6d, below 15 ps: %6d" \
    $label $counts($same,all) $counts($same,0) $counts($same,5) $counts($same,15)]
}
