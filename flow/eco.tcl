# Timing and slew ECO on the routed block
# Repair reads extracted parasitics for each corner. It first tries what keeps every wire: Vt
# swaps, whose twins differ only in their implant layers, for setup, and for hold a slower Vt on
# the cells of each failing path. Only what is left goes to the full repair. Only new, resized
# or moved cells may move. Their nets, and those of cells whose pins were swapped, lose their
# wires, and then the router works over the whole die again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_base.odb 5_1_grt.sdc
set_thread_count $::env(NUM_CORES)

set ::clock_tree_built 1
source $::env(CPR_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Parasitics
# flow/eco_extract.tcl extracts the routed base in a session of its own; CPR_ECO_SPEF may name
# others, given as corner and file pairs.
set spef_list $::env(CPR_ECO_SPEF)
foreach {corner spef} $spef_list {
  if {![file exists $spef]} { utl::error FLW 930 "no parasitics for $corner: $spef" }
  read_spef -corner $corner $spef
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Cells before the repair: master, location and the net on each pin
# The pin map catches pin swaps, which change neither master nor location.
proc cpr_eco_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $pins
}
set block [ord::get_db_block]
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [cpr_eco_pins $inst]]
}

global_route -start_incremental

# Vt twins: the same cell in another Vt (ASAP7 suffixes _SL, _L, _R, fastest first)
proc cpr_eco_slower_vt {master} {
  if {[regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem vt]} {
    return [expr {$vt eq "SL" ? "${stem}L" : "${stem}R"}]
  }
  return ""
}
proc cpr_eco_vt_twins {a b} {
  regsub {_(SL|L|R)$} $a "" stem_a
  regsub {_(SL|L|R)$} $b "" stem_b
  if {$stem_a ne $stem_b} { return 0 }
  set db [ord::get_db]
  set ma [$db findMaster $a]
  set mb [$db findMaster $b]
  return [expr {$ma ne "NULL" && $mb ne "NULL" && [$ma getWidth] == [$mb getWidth] \
                && [$ma getHeight] == [$mb getHeight]}]
}
proc cpr_eco_pin_slack {cell kind} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects $cell] {
    set slack [get_property $pin slack_$kind]
    if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# Hold by Vt: the cells of each path that misses the hold margin go to the next slower Vt, one
# cell at a time from the endpoint back, and a swap stays only if the endpoint's hold slack rises
# and the worst setup slack at the cell's pins stays at the setup margin or above. Cells and pins
# are kept across a swap, never path objects; the paths are found again each round.
proc cpr_eco_hold_vt {hold_margin setup_margin} {
  set swaps 0
  for {set round 1} {$round <= 3} {incr round} {
    set candidates {}
    foreach end [find_timing_paths -path_delay min -group_path_count 200 -slack_max $hold_margin] {
      set endpoint [get_property $end endpoint]
      set cells {}
      set seen {}
      foreach point [get_property $end points] {
        if {[catch {get_cells -quiet -of_objects [get_property $point pin]} cell]} { continue }
        if {$cell eq "" || [get_full_name $cell] in $seen} { continue }
        lappend seen [get_full_name $cell]
        lappend cells $cell
      }
      lappend candidates $endpoint [lreverse $cells]
    }
    if {![llength $candidates]} { break }
    set changed 0
    foreach {endpoint cells} $candidates {
      foreach cell $cells {
        set hold_before [get_property $endpoint slack_min]
        if {$hold_before >= $hold_margin} { break }
        set old [get_property $cell ref_name]
        set new [cpr_eco_slower_vt $old]
        if {$new eq "" || [llength [get_lib_cells -quiet */$new]] == 0} { continue }
        replace_cell $cell $new
        set hold_after [get_property $endpoint slack_min]
        set setup_after [cpr_eco_pin_slack $cell max]
        if {$hold_after > $hold_before && $setup_after >= $setup_margin} {
          utl::report [format "ECO hold by Vt: %s %s -> %s, %s hold %.2f -> %.2f ps, setup at its pins %.2f ps" \
            [get_full_name $cell] $old $new [get_full_name $endpoint] $hold_before $hold_after $setup_after]
          incr swaps
          incr changed
        } else {
          replace_cell $cell $old
        }
      }
    }
    if {!$changed} { break }
  }
  utl::report "ECO hold by Vt: $swaps cells swapped"
}

# Slew by Vt: the driver of each net with a pin within the slew margin of its limit goes to the
# next faster Vt, as far as SLVT, while that net's worst slew stays over the margin; a swap stays
# only if that slew falls. The margin is applied as a design limit for the search alone, then
# lifted, so that each pin's own limit holds again. Run r29's routed block had three clock-gate
# scan-enable pins at 324.8 to 326.8 ps against 320, on one net driven by a BUFx5 in LVT, and
# the buffer that repair_design inserted there sent the whole die to the router; in SLVT the
# driver takes the net to 311.0 ps.
proc cpr_eco_faster_vt {master} {
  if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem vt]} {
    return [expr {$vt eq "R" ? "${stem}L" : "${stem}SL"}]
  }
  return ""
}
# A pin or port by the name a report prints, with its brackets as printed or escaped as the
# netlist has them
proc cpr_eco_find_pin {name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set pin [sta::find_pin $candidate]
    if {$pin ne "" && $pin ne "NULL"} { return $pin }
  }
  set port [get_ports -quiet $name]
  if {[llength $port] == 1} { return $port }
  utl::error FLW 938 "no pin or port $name, named in the slew report"
}
proc cpr_eco_net_slew {net} {
  set worst 0
  foreach pin [get_pins -quiet -of_objects $net] {
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {[string is double -strict $slew] && $slew > $worst} { set worst $slew }
    }
  }
  return $worst
}
proc cpr_eco_slew_vt {margin_percent} {
  report_worst_slack -max
  # The limit and slack of the pin with the least slew slack; with none within its margin, the
  # search has nothing to do
  set limit [sta::max_slew_check_limit]
  set slack [sta::max_slew_check_slack]
  if {$slack >= $limit * $margin_percent / 100.0} {
    utl::report [format "ECO slew by Vt: the least slew slack is %.1f ps of a %.1f ps limit; nothing to do" $slack $limit]
    return
  }
  set tight [expr {$limit * (1.0 - $margin_percent / 100.0)}]
  set_max_transition $tight [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $text "\n"] {
    if {![string match "*(VIOLATED)*" $line]} { continue }
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      utl::error FLW 939 "slew report line not understood: $line"
    }
    set pin [cpr_eco_find_pin $name]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { continue }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      dict set drivers [get_full_name $cell] [list $cell $net]
    }
  }
  set swaps 0
  dict for {name entry} $drivers {
    lassign $entry cell net
    while {1} {
      set before [cpr_eco_net_slew $net]
      if {$before <= $tight} { break }
      set old [get_property $cell ref_name]
      set new [cpr_eco_faster_vt $old]
      if {$new eq "" || [llength [get_lib_cells -quiet */$new]] == 0} { break }
      replace_cell $cell $new
      set after [cpr_eco_net_slew $net]
      if {$after < $before} {
        utl::report [format "ECO slew by Vt: %s %s -> %s, net %s slew %.1f -> %.1f ps (margin at %.1f)" \
          $name $old $new [get_full_name $net] $before $after $tight]
        incr swaps
      } else {
        replace_cell $cell $old
        break
      }
    }
  }
  set_max_transition 1e6 [current_design]
  utl::report "ECO slew by Vt: [dict size $drivers] nets over the margin, $swaps swaps"
}

cpr_eco_slew_vt $::env(CPR_ECO_SLEW_MARGIN)
# Buffering needs the router, so it runs only where a slew or capacitance limit itself is still
# broken, and then with the margin, since the reroute moves other wires too. In r29 the SLVT
# driver left the net at 311.0 ps against 320, inside the limit and outside the margin.
report_check_types -max_slew -max_capacitance -violators
if {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
  repair_design -slew_margin $::env(CPR_ECO_SLEW_MARGIN) -cap_margin $::env(CPR_ECO_SLEW_MARGIN) -verbose
} else {
  utl::report "ECO: no slew or capacitance limit broken; no buffering"
}
# Vt swaps alone: pin swaps, which the sequence otherwise also makes, reconnect wires
repair_timing -setup -setup_margin $::env(CPR_ECO_SETUP_MARGIN) -sequence vt_swap -skip_pin_swap \
  -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down -verbose
# The sequence can still size a cell up (r30: place18145, BUFx2 to BUFx3, both SLVT), and a cell
# of another size must be legalised and routed again. Each such change is put back here; what
# the Vt twins leave unmet goes to the full repair below.
set sizings_undone 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)]} { continue }
  set old [lindex $before($name) 0]
  set new [[$inst getMaster] getName]
  if {$old eq $new || [cpr_eco_vt_twins $old $new]} { continue }
  $inst swapMaster [[ord::get_db] findMaster $old]
  utl::report "ECO: $name put back from $new to $old (not a Vt twin)"
  incr sizings_undone
}
utl::report "ECO: $sizings_undone cells sized by the Vt-only step put back"
cpr_eco_hold_vt $::env(CPR_ECO_HOLD_MARGIN) $::env(CPR_ECO_SETUP_MARGIN)
# The full repair runs on fresh timing. In r27, right after the hold swaps, the incremental
# worst setup slack read -811.04 ps; the full repair then found no violation and changed
# nothing, and the next reading was +5.27 ps. The incremental reading is printed, then every
# delay is computed again before the decision.
utl::report "ECO: incremental reading after the Vt swaps"
report_worst_slack -max
report_worst_slack -min
sta::delays_invalid
utl::report "ECO: reading after every delay is computed again"
report_worst_slack -max
report_worst_slack -min
report_tns
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -setup_margin $::env(CPR_ECO_SETUP_MARGIN) -verbose
}
if {[sta::worst_slack_cmd min] < 0} {
  repair_timing -hold -hold_margin $::env(CPR_ECO_HOLD_MARGIN) -verbose
}
sta::delays_invalid
report_worst_slack -max
report_worst_slack -min
report_tns

# Legalise the changed cells around the fixed rest
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)]} { continue }
  set old [lindex $before($name) 0]
  set new [[$inst getMaster] getName]
  if {$old ne $new && ![cpr_eco_vt_twins $old $new]} { continue }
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

# Nets of every new, resized, moved or reconnected cell lose their wires
# So do the scan-enable nets of the scan flops. On a routed block the router twice stopped with
# DRT-1231 (a pin without access point) on a scan flop's SE pin of a net that the ECO had not
# touched (r26: u_itx_row.storage[9].storage_half[1].stored[47]; r27: u_dequant.dq_data[30]),
# and routed that pin once the net's wires were destroyed. CPR_ECO_UNROUTE names further nets.
set touched {}
set scan_enable_nets 0
set report [open $::env(REPORTS_DIR)/5_2_eco.rpt w]
set added 0
set changed 0
set vt_swapped 0
set vt_swaps {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![info exists before($name)]} {
    incr added
    puts $report "added $name $master"
  } elseif {$before($name) ne [list $master [$inst getLocation] [cpr_eco_pins $inst]]} {
    if {[lrange $before($name) 1 2] eq [list [$inst getLocation] [cpr_eco_pins $inst]] \
        && [cpr_eco_vt_twins [lindex $before($name) 0] $master]} {
      incr vt_swapped
      lappend vt_swaps [list $name $master]
      puts $report "Vt swap $name [lindex $before($name) 0] -> $master, wires kept"
      continue
    }
    incr changed
    set how {}
    if {[lindex $before($name) 0] ne $master} { lappend how "[lindex $before($name) 0] -> $master" }
    if {[lindex $before($name) 1] ne [$inst getLocation]} { lappend how moved }
    if {[lindex $before($name) 2] ne [cpr_eco_pins $inst]} { lappend how "pins reconnected" }
    puts $report "changed $name [join $how {, }]"
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} { continue }
    dict set touched [$net getName] $net
  }
}
foreach inst [expr {$added + $changed > 0 ? [$block getInsts] : {}}] {
  if {![string match SDF* [[$inst getMaster] getName]]} { continue }
  set iterm [$inst findITerm SE]
  if {$iterm eq "NULL"} { continue }
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
  if {![dict exists $touched [$net getName]]} {
    dict set touched [$net getName] $net
    incr scan_enable_nets
  }
}
if {[info exists ::env(CPR_ECO_UNROUTE)]} {
  foreach name $::env(CPR_ECO_UNROUTE) {
    set net [$block findNet $name]
    if {$net eq "NULL"} { utl::error FLW 931 "no net $name to route again" }
    dict set touched $name $net
  }
}
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  puts $report "unrouted $name"
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
close $report
utl::report "ECO: $vt_swapped cells swapped to a Vt twin, $added cells added, $changed resized, moved or reconnected, [dict size $touched] nets to route again ($scan_enable_nets scan-enable nets)"

# Vt swaps alone: written as a list for flow/eco_vt_apply.tcl, which swaps them on the routed
# base in a session without the global router. Here, the router's incremental mode drops the wires
# of every net on a changed cell (r27: 22 nets open at sign-off after six Vt swaps).
if {[dict size $touched] == 0} {
  set out [open $::env(RESULTS_DIR)/5_2_eco_vt.txt w]
  foreach swap $vt_swaps { puts $out $swap }
  close $out
  utl::report "ECO: no net to route again; [llength $vt_swaps] Vt swaps written for the routed base"
  exit
}

global_route -end_incremental

# Detailed route, only when something changed
# The layers come from the database; the via settings are the detailed route stage's.
if {[dict size $touched] > 0} {
  set via_args ""
  append_env_var via_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var via_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var via_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var via_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  # A pin that still has no access point (DRT-1231) stops the router. Its net loses its wires
  # and the router starts again, at most three times; the pins are read from this stage's log.
  set log $::env(LOG_DIR)/5_2_eco.log
  if {![file exists $log]} { utl::error FLW 933 "no log $log to read router errors from" }
  set retried {}
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -verbose 1 {*}$via_args} message]} {
      break
    }
    if {$attempt > 3 || ![string match *DRT-1231* $message]} { error $message }
    after 5000
    set in [open $log]
    set text [read $in]
    close $in
    set new {}
    foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
      if {$pin in $retried} { continue }
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} { utl::error FLW 934 "router pin $pin: no such instance" }
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      utl::report "ECO: no access point on $pin; net [$net getName] unrouted, router attempt [expr {$attempt + 1}]"
      lappend retried $pin
      lappend new $pin
    }
    if {[llength $new] == 0} { utl::error FLW 935 "router stopped with DRT-1231 and the log names no new pin" }
  }
}

global_connect
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
