# Clock latency trim, after the tree is built and before repair
# The tree builder balances its branches on its own delay model. It puts a root buffer of their
# own (clkbuf_regs_0_*) ahead of the ungated registers and pads the clock gates' tree with delay
# buffers (delaybuf_*), and every register below them comes later by their delay. After
# routing, the latest registers of run r26 sat below such buffers (the gates of u_fwd and
# u_ingress, and the ungated registers), 5 to 15 ps beyond the branches without any.
# Each such buffer is removed in turn, its loads moved to its input net, latest registers
# first, provided that with the registers below it made earlier by its delay the latest clock
# arrival does not rise and the skew stays within CPR_CLOCK_TRIM_SKEW (ps) or within the skew
# before the removal, whichever is larger. Arrivals are the flow's estimates (clock wires on M5),
# read again after each change. When a removal makes the latest arrival rise or the skew leave
# that bound, because the buffer's loads slow the net above, the driver of that net is first
# enlarged to CPR_CLOCK_TRIM_DRIVER; if that does not mend it, both are undone and the buffer is
# lifted instead: fed from the net above the buffer that drives it, one stage earlier, which too
# is undone if it makes things worse. Each change is reported. Needs the SDC and the estimates.
#
# Then each clock gate whose registers lie within CPR_CLOCK_TRIM_GATED (ps) of the latest
# arrival has its tree rebuilt as one level: the gate drives a CPR_CLOCK_GATED_BUFFER for each
# group of at most CPR_CLOCK_GATED_LEAF sinks (halved along the longer side until they fit),
# placed at the group's centre. All such gates are rebuilt together, since the registers below
# different gates share no buffer, and each is judged on its own registers: where they do not
# come earlier, or the earliest leaves the skew bound, the old tree is put back; elsewhere it is
# removed. This repeats while the window takes in new gates, and the first trim runs once more
# after it. A gate whose tree is put back loses the tree's root buffer instead, where that
# brings its registers earlier without leaving the skew bound. After routing, run r27's latest
# registers sat in the u_itx_row.storage half-gate trees, three levels and 13 buffers below
# their gates for 64 registers, 4 to 5 ps beyond the 350 ps budget; on r27's tree, one level
# took 31 of those 32 gates' registers 2 to 15 ps earlier on the estimates. Uses
# cpr_leaf_dummy of clock_leaves.tcl, sourced before this.

proc cpr_clock_sink_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

proc cpr_clock_pass_through {cell} {
  return [regexp {^(BUF|INV|ICG)} [get_property $cell ref_name]]
}

proc cpr_trim_input {cell} {
  set name [expr {[string match ICG* [get_property $cell ref_name]] ? "CLK" : "A"}]
  return [get_pins -of_objects $cell -filter "lib_pin_name == $name"]
}

# Sink clock pins below a clock cell
proc cpr_clock_sinks_below {cell} {
  set sinks {}
  set todo [list $cell]
  while {[llength $todo]} {
    set todo [lassign $todo current]
    # The builder's dummy loads drive nothing
    set output [get_pins -of_objects $current -filter "direction == output"]
    set net [$output net]
    if {$net eq "NULL" || $net eq ""} { continue }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set load_cell [get_cells -of_objects $load]
      if {[cpr_clock_pass_through $load_cell]} {
        lappend todo $load_cell
      } else {
        lappend sinks [get_full_name $load]
      }
    }
  }
  return $sinks
}

# Removes a buffer and returns what restores it
proc cpr_clock_remove_buffer {cell} {
  set inst [sta::sta_to_db_inst $cell]
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  set moved {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] eq $inst} { continue }
    lappend moved $iterm
  }
  set record [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    $in_net [$out_net getName] [$out_net getNonDefaultRule] $moved]
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  return $record
}

proc cpr_clock_restore_buffer {record} {
  lassign $record name master location orient in_net out_name rule moved
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  set out_net [odb::dbNet_create $block $out_name]
  $out_net setSigType CLOCK
  if {$rule ne "NULL"} { $out_net setNonDefaultRule $rule }
  [$inst findITerm A] connect $in_net
  [$inst findITerm Y] connect $out_net
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $out_net
  }
}

# Feeds a buffer from the net above the buffer that drives it; returns what undoes it, or ""
proc cpr_clock_lift_buffer {cell} {
  set inst [sta::sta_to_db_inst $cell]
  set input [$inst findITerm A]
  set net [$input getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return "" }
  set above [[$driver findITerm A] getNet]
  if {$above eq "NULL" || [llength [$above getBTerms]] > 0} { return "" }
  $input disconnect
  $input connect $above
  return [list $input $net [$driver getName]]
}

proc cpr_clock_trim {skew_bound} {
  set removed 0
  set lifted 0
  set upsized 0
  set kept {}
  set last ""
  while {1} {
    set arrivals [cpr_clock_sink_arrivals]
    set late -1e30
    set early 1e30
    dict for {pin arrival} $arrivals {
      set late [expr {max($late, $arrival)}]
      set early [expr {min($early, $arrival)}]
    }
    # A change that made the latest arrival later or the skew wider than allowed is undone; a
    # removal is then tried as a lift
    if {$last ne ""} {
      lassign $last kind record last_late last_bound
      set last ""
      if {$late > $last_late + 0.5 || $late - $early > $last_bound + 0.5} {
        if {$kind eq "remove"} {
          # First the driver of the net that took the loads, at the root buffer's size
          set driver ""
          foreach iterm [[lindex $record 4] getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
          }
          set larger [[ord::get_db] findMaster $::env(CPR_CLOCK_TRIM_DRIVER)]
          if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]] \
                && [[$driver getMaster] getWidth] < [$larger getWidth]} {
            set old [[$driver getMaster] getName]
            utl::report [format "Clock trim: %s removed but arrivals %.1f to %.1f ps; %s from %s to %s" \
              [lindex $record 0] $early $late [$driver getName] $old [$larger getName]]
            $driver swapMaster $larger
            set last [list upsize [list $record $driver $old] $last_late $last_bound]
            estimate_parasitics -placement
            continue
          }
          set kind upsize
          set record [list $record "" ""]
        }
        if {$kind eq "upsize"} {
          lassign $record record driver old
          if {$driver ne ""} {
            $driver swapMaster [[ord::get_db] findMaster $old]
          }
          set name [lindex $record 0]
          utl::report [format "Clock trim: %s restored, its removal left arrivals %.1f to %.1f ps" \
            $name $early $late]
          cpr_clock_restore_buffer $record
          incr removed -1
          set undo [cpr_clock_lift_buffer [get_cells $name]]
          if {$undo ne ""} {
            utl::report "Clock trim: $name lifted above [lindex $undo 2]"
            set last [list lift $undo $last_late $last_bound]
            incr lifted
          } else {
            lappend kept $name
          }
        } else {
          lassign $record input net driver
          set name [[$input getInst] getName]
          utl::report [format "Clock trim: %s put back below %s, the lift left arrivals %.1f to %.1f ps" \
            $name $driver $early $late]
          $input disconnect
          $input connect $net
          incr lifted -1
          lappend kept $name
        }
        estimate_parasitics -placement
        continue
      }
      if {$kind eq "lift"} { lappend kept [[[lindex $record 0] getInst] getName] }
      if {$kind eq "upsize"} { incr upsized }
    }
    set bound [expr {max($skew_bound, $late - $early)}]

    # Each candidate with the registers below it and what its removal leaves
    set best ""
    set best_key -1e30
    foreach cell [get_cells -quiet {delaybuf_* clkbuf_regs_0_*}] {
      if {![string match BUF* [get_property $cell ref_name]]} { continue }
      if {[[sta::sta_to_db_inst $cell] getName] in $kept} { continue }
      set below [cpr_clock_sinks_below $cell]
      if {![llength $below] || [llength $below] == [dict size $arrivals]} { continue }
      set output [get_pins -of_objects $cell -filter "direction == output"]
      set delay [expr {[get_property $output arrival_max_rise] \
                       - [get_property [cpr_trim_input $cell] arrival_max_rise]}]
      set is_below [dict create]
      foreach pin $below { dict set is_below $pin 1 }
      set rest_late -1e30
      set rest_early 1e30
      set below_late -1e30
      set below_early 1e30
      dict for {pin arrival} $arrivals {
        if {[dict exists $is_below $pin]} {
          set below_late [expr {max($below_late, $arrival)}]
          set below_early [expr {min($below_early, $arrival - $delay)}]
        } else {
          set rest_late [expr {max($rest_late, $arrival)}]
          set rest_early [expr {min($rest_early, $arrival)}]
        }
      }
      set new_late [expr {max($rest_late, $below_late - $delay)}]
      set new_early [expr {min($rest_early, $below_early)}]
      if {$new_late > $late || $new_late - $new_early > $bound} { continue }
      if {$below_late > $best_key} {
        set best_key $below_late
        set best [list $cell $delay [llength $below] $below_late $new_late [expr {$new_late - $new_early}]]
      }
    }
    if {$best eq ""} { break }
    lassign $best cell delay count below_late new_late new_skew
    utl::report [format "Clock trim: %s removed (%.1f ps, %d registers below, latest of them %.1f ps);\
 latest %.1f -> about %.1f ps, skew about %.1f ps" \
      [get_full_name $cell] $delay $count $below_late $late $new_late $new_skew]
    set last [list remove [cpr_clock_remove_buffer $cell] $late $bound]
    incr removed
    estimate_parasitics -placement
  }
  utl::report [format "Clock trim: %d buffers removed (%d with their driver enlarged), %d lifted;\
 register clock arrivals %.1f to %.1f ps" $removed $upsized $lifted $early $late]
}

proc cpr_clock_span {arrivals pins} {
  set late -1e30
  set early 1e30
  foreach pin $pins {
    set arrival [dict get $arrivals $pin]
    set late [expr {max($late, $arrival)}]
    set early [expr {min($early, $arrival)}]
  }
  return [list $early $late]
}

proc cpr_clock_pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} { utl::error FLW 960 "clock sink [[$iterm getInst] getName] has no pin shape" }
  return [list $x $y]
}

# Halves a list of {x y item} along the longer side of its bounding box until each part has at
# most size items
proc cpr_clock_groups {points size} {
  if {[llength $points] <= $size} { return [list $points] }
  set xs [lsort -integer [lmap p $points {lindex $p 0}]]
  set ys [lsort -integer [lmap p $points {lindex $p 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set half [expr {[llength $points] / 2}]
  return [concat [cpr_clock_groups [lrange $points 0 [expr {$half - 1}]] $size] \
                 [cpr_clock_groups [lrange $points $half end] $size]]
}

# The buffers of a clock gate's tree, the builder's dummy loads on it, and its sink pins
proc cpr_clock_gate_tree {gate} {
  set buffers {}
  set dummies {}
  set sinks {}
  set todo [list [[$gate findITerm GCLK] getNet]]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set out [$inst findITerm Y]
      if {[string match BUF* $master] && $out ne "NULL" && [$out getNet] ne "NULL"} {
        lappend buffers $inst
        lappend todo [$out getNet]
      } elseif {[cpr_leaf_dummy $inst]} {
        lappend dummies $inst
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $buffers $dummies $sinks]
}

# Rebuilds a clock gate's tree as one level: the gate drives a leaf buffer for each group of at
# most size sinks, placed at the group's centre. The old tree is cut off the gate but kept, and
# what undoes the change is returned.
proc cpr_clock_flatten {gate size master} {
  set block [ord::get_db_block]
  set gate_net [[$gate findITerm GCLK] getNet]
  lassign [cpr_clock_gate_tree $gate] buffers dummies sinks
  set points {}
  set old_nets {}
  foreach iterm $sinks {
    lassign [cpr_clock_pin_xy $iterm] x y
    lappend points [list $x $y $iterm]
    lappend old_nets [list $iterm [$iterm getNet]]
  }
  set roots {}
  foreach iterm [$gate_net getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $buffers [$iterm getInst]] >= 0} {
      lappend roots $iterm
      $iterm disconnect
    }
  }
  set added {}
  foreach group [cpr_clock_groups $points $size] {
    set index [incr ::cpr_clock_flat_count]
    set buffer [odb::dbInst_create $block $master "clkbuf_flat_$index"]
    set net [odb::dbNet_create $block "clknet_flat_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $gate_net
    [$buffer findITerm Y] connect $net
    set group_sinks [lmap p $group {lindex $p 2}]
    foreach iterm $group_sinks {
      $iterm disconnect
      $iterm connect $net
    }
    set sx 0
    set sy 0
    foreach point $group {
      incr sx [lindex $point 0]
      incr sy [lindex $point 1]
    }
    $buffer setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend added $buffer $net
  }
  return [list $gate_net $roots $old_nets $added $buffers $dummies]
}

proc cpr_clock_flatten_undo {record} {
  lassign $record gate_net roots old_nets added
  foreach pair $old_nets {
    lassign $pair iterm net
    $iterm disconnect
    $iterm connect $net
  }
  foreach iterm $roots { $iterm connect $gate_net }
  foreach {buffer net} $added {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

# Removes the old tree once the flat one stays
proc cpr_clock_flatten_keep {record} {
  lassign $record gate_net roots old_nets added buffers dummies
  set nets {}
  foreach inst $buffers { lappend nets [[$inst findITerm Y] getNet] }
  foreach inst [concat $dummies $buffers] { odb::dbInst_destroy $inst }
  foreach net $nets {
    if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
  }
}

proc cpr_clock_flatten_gated {skew_bound window size master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set ::cpr_clock_flat_count 0
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
  }
  set flattened 0
  set done {}
  while {1} {
    set arrivals [cpr_clock_sink_arrivals]
    lassign [cpr_clock_span $arrivals [dict keys $arrivals]] early late
    set bound [expr {max($skew_bound, $late - $early)}]
    set batch {}
    foreach gate $gates {
      if {[lsearch -exact $done $gate] >= 0} { continue }
      lassign [cpr_clock_gate_tree $gate] buffers dummies sinks
      # Gates whose sinks hang on the gate itself, or on one buffer, have nothing to gain
      if {[llength $buffers] < 2} { continue }
      set pins [lmap iterm $sinks {string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
      set pins [lmap pin $pins {expr {[dict exists $arrivals $pin] ? $pin : [continue]}}]
      if {![llength $pins]} { continue }
      lassign [cpr_clock_span $arrivals $pins] below_early below_late
      if {$below_late < $late - $window} { continue }
      lappend done $gate
      lappend batch [list $gate $pins $below_late [llength $buffers] [cpr_clock_flatten $gate $size $master]]
    }
    if {![llength $batch]} { break }
    estimate_parasitics -placement
    set arrivals [cpr_clock_sink_arrivals]
    set undone {}
    foreach entry $batch {
      lassign $entry gate pins below_late count record
      lassign [cpr_clock_span $arrivals $pins] new_early new_late
      set leaves [expr {[llength [lindex $record 3]] / 2}]
      if {$new_late > $below_late - 0.5 || $late - $new_early > $bound} {
        utl::report [format "Clock trim: %s kept its tree of %d buffers; one level of %d would give\
 %.1f to %.1f ps (latest %.1f now)" [$gate getName] $count $leaves $new_early $new_late $below_late]
        cpr_clock_flatten_undo $record
        lappend undone $entry
      } else {
        utl::report [format "Clock trim: %s tree of %d buffers made one level of %d; its %d registers'\
 latest %.1f -> %.1f ps" [$gate getName] $count $leaves [llength $pins] $below_late $new_late]
        cpr_clock_flatten_keep $record
        incr flattened
      }
    }
    if {![llength $undone]} { continue }
    # A gate whose tree stays loses the tree's root buffer instead, where that pays
    set roots {}
    foreach entry $undone {
      lassign $entry gate pins below_late
      set root ""
      set count 0
      foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          incr count
          set root [$iterm getInst]
        }
      }
      if {$count != 1 || ![string match BUF* [[$root getMaster] getName]]} { continue }
      set cell [get_cells -quiet [$root getName]]
      set delay [expr {[get_property [get_pins -of_objects $cell -filter "direction == output"] arrival_max_rise] \
                       - [get_property [cpr_trim_input $cell] arrival_max_rise]}]
      lappend roots [list $gate $pins $below_late $delay [cpr_clock_remove_buffer $cell]]
    }
    estimate_parasitics -placement
    if {![llength $roots]} { continue }
    set arrivals [cpr_clock_sink_arrivals]
    set restored 0
    foreach entry $roots {
      lassign $entry gate pins below_late delay record
      lassign [cpr_clock_span $arrivals $pins] new_early new_late
      if {$new_late > $below_late - 0.5 || $late - $new_early > $bound} {
        utl::report [format "Clock trim: %s kept its root buffer %s too; without it %.1f to %.1f ps" \
          [$gate getName] [lindex $record 0] $new_early $new_late]
        cpr_clock_restore_buffer $record
        incr restored
      } else {
        utl::report [format "Clock trim: %s lost its root buffer %s (%.1f ps); its %d registers' latest\
 %.1f -> %.1f ps" [$gate getName] [lindex $record 0] $delay [llength $pins] $below_late $new_late]
        incr flattened
      }
    }
    if {$restored} { estimate_parasitics -placement }
  }
  utl::report [format "Clock trim: %d clock gates' trees made one level or rid of their root buffer;\
 register clock arrivals %.1f to %.1f ps" $flattened $early $late]
  return $flattened
}

cpr_clock_trim $::env(CPR_CLOCK_TRIM_SKEW)
if {[cpr_clock_flatten_gated $::env(CPR_CLOCK_TRIM_SKEW) $::env(CPR_CLOCK_TRIM_GATED) \
      $::env(CPR_CLOCK_GATED_LEAF) $::env(CPR_CLOCK_GATED_BUFFER)] > 0} {
  cpr_clock_trim $::env(CPR_CLOCK_TRIM_SKEW)
}
