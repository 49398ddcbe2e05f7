# Clock leaves, after the tree is built and before the trim and repair
# The tree builder can leave a leaf buffer away from the registers it drives, or driving
# registers spread over 20 um or more, and routing then puts the leaf's whole load behind a long
# wire. After routing, run r26's u_fwd gate leaves reached 61.7 ps of clock slew at TT against
# the 60 ps limit, where the flow's estimates (clock wires on M5) read 50.7 ps at TT and 53.8 ps
# at SS; run r29's leaf clkbuf_3_5_0 of u_fwd.g_fifo[12], 24 to 27 um from its nine registers,
# read 89.4 ps at TT once routed, where the estimate read 33.9 ps at SS.
# Three steps, each reported:
# - each leaf buffer that lies more than CPR_CLOCK_LEAF_OFFSET (um) from the centre of its
#   registers moves to that centre, with the tree builder's dummy loads on its net;
# - after the trim (flow/post_cts.tcl calls cpr_leaf_reach), each leaf net with a register more
#   than CPR_CLOCK_LEAF_REACH (um) from its buffer is split into two groups of nearby registers,
#   each with a buffer at its centre, except the trim's one-level gate leaves: run r30's leaf
#   clkbuf_leaf_653 drove three registers 9 um away and two 28 um away, and those two came 11.5
#   ps after the buffer's output once routed (3.6 ps estimated), the block's latest sinks.
#   Split before the trim, the extra leaves slowed the multi-level u_itx_row half-gate trees,
#   and the trim then left one of them 8 ps later on the estimates than without the split;
# - then each leaf net whose estimated slew at a register exceeds CPR_CLOCK_LEAF_SLEW (ps, at the
#   slow corner) is split in two: its registers are halved along the longer side of their
#   bounding box, and a second buffer of the same kind, fed from the same net, drives the
#   farther half from its centre, while the first moves to the centre of the nearer half, its
#   dummy loads with it.
# Legalisation follows in the flow. A leaf net here is a buffer driving register clock pins and
# nothing else but dummy loads.

proc cpr_leaf_centre {iterms} {
  set sx 0.0
  set sy 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set count [llength $iterms]
  return [list [expr {int($sx / $count)}] [expr {int($sy / $count)}]]
}

# The tree builder's dummy loads drive nothing; they stay with the first buffer
proc cpr_leaf_dummy {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return 0 }
  }
  return 1
}

# Driver, register clock pins and dummy loads of a leaf net, or an empty list where the net is
# not a buffer driving registers only
proc cpr_leaf_parts {net} {
  set driver ""
  set sinks {}
  set dummies {}
  set other 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks $iterm
    } elseif {[cpr_leaf_dummy [$iterm getInst]]} {
      lappend dummies [$iterm getInst]
    } else {
      incr other
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || $other > 0 || ![llength $sinks]} {
    return {}
  }
  return [list $driver $sinks $dummies]
}

proc cpr_leaf_place {driver dummies x y} {
  foreach inst [concat [list $driver] $dummies] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

# Moves each leaf buffer that lies more than offset um from the centre of its registers
proc cpr_leaf_offsets {offset} {
  set block [ord::get_db_block]
  set limit [expr {$offset * [$block getDbUnitsPerMicron]}]
  set nets [dict create]
  foreach pin [all_registers -clock_pins] {
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    dict set nets [$net getName] $net
  }
  set moved 0
  dict for {name net} $nets {
    set parts [cpr_leaf_parts $net]
    if {![llength $parts]} { continue }
    lassign $parts driver sinks dummies
    lassign [$driver getLocation] dx dy
    lassign [cpr_leaf_centre $sinks] cx cy
    set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
    if {$distance <= $limit} { continue }
    cpr_leaf_place $driver $dummies $cx $cy
    utl::report [format "Clock leaves: %s moved %.1f um to the centre of its %d registers" \
      [$driver getName] [expr {double($distance) / [$block getDbUnitsPerMicron]}] [llength $sinks]]
    incr moved
  }
  utl::report "Clock leaves: $moved leaf buffers moved, more than $offset um from their registers"
  if {$moved > 0} {
    estimate_parasitics -placement
  }
}

proc cpr_clock_leaves {limit} {
  set block [ord::get_db_block]
  # Leaf nets: a buffer driving register clock pins, and dummy loads
  set leaves [dict create]
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max_rise]
    if {$slew <= $limit} { continue }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    dict set leaves [$net getName] $net
  }
  set split 0
  dict for {name net} $leaves {
    set parts [cpr_leaf_parts $net]
    if {![llength $parts] || [llength [lindex $parts 1]] < 4} {
      utl::report "Clock leaves: $name left as it is (not a buffer driving four or more registers only)"
      continue
    }
    lassign $parts driver sinks dummies
    # Halve along the longer side
    set xs {}
    set ys {}
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set keyed {}
    foreach iterm $sinks {
      lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set half [expr {[llength $keyed] / 2}]
    set near {}
    set far {}
    foreach entry [lrange $keyed 0 [expr {$half - 1}]] { lappend near [lindex $entry 1] }
    foreach entry [lrange $keyed $half end] { lappend far [lindex $entry 1] }
    set input_net [[$driver findITerm A] getNet]
    # The half nearer the driver keeps it
    lassign [$driver getLocation] dx dy
    lassign [cpr_leaf_centre $near] nx ny
    lassign [cpr_leaf_centre $far] fx fy
    if {abs($fx - $dx) + abs($fy - $dy) < abs($nx - $dx) + abs($ny - $dy)} {
      lassign [list $far $near] near far
      lassign [list $fx $fy $nx $ny] nx ny fx fy
    }
    set buffer [odb::dbInst_create $block [$driver getMaster] "${name}_split"]
    set new_net [odb::dbNet_create $block "${name}_split"]
    $new_net setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} { $new_net setNonDefaultRule [$net getNonDefaultRule] }
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $new_net
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $new_net
    }
    $buffer setLocation $fx $fy
    $buffer setPlacementStatus PLACED
    cpr_leaf_place $driver $dummies $nx $ny
    utl::report [format "Clock leaves: %s split, %d registers stay on %s, %d move to %s" \
      $name [llength $near] [$driver getName] [llength $far] [$buffer getName]]
    incr split
  }
  utl::report "Clock leaves: $split leaf nets split above [format %.0f $limit] ps"
  if {$split > 0} {
    estimate_parasitics -placement
  }
}

# Register clock pins below a clock net, through buffers and clock gates
proc cpr_leaf_registers_below {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} { lappend pins $iterm }
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
      }
    }
  }
  return $pins
}

# Earliest and latest estimated arrival over register clock pins (odb terms, found in the map
# from odb terms to timing pins)
proc cpr_leaf_span {iterms pins} {
  set early 1e9
  set late -1e9
  foreach iterm $iterms {
    set arrival [get_property [dict get $pins $iterm] arrival_max_rise]
    set early [expr {min($early, $arrival)}]
    set late [expr {max($late, $arrival)}]
  }
  return [list $early $late]
}

# Splits each leaf net with a register more than reach um from its buffer in two groups, by
# two-means on the registers' locations seeded with the two registers farthest apart. The group
# nearer the buffer keeps it, and the buffer moves to that group's centre with its dummy loads;
# a second buffer of the same kind, fed from the same net, drives the other group from its
# centre. The new buffer loads the net above the leaf, and its wire can slow every register
# below that net, so the splits are judged by that net, all splits under one net together: they
# stay where the latest estimated arrival of the registers below it does not rise and their
# earliest stays within the block's earliest arrival; elsewhere they are undone.
proc cpr_leaf_reach {reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$reach * $dbu}]
  set nets [dict create]
  set block_early 1e9
  set pins [dict create]
  foreach pin [all_registers -clock_pins] {
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    dict set nets [$net getName] $net
    dict set pins [sta::sta_to_db_pin $pin] $pin
    set block_early [expr {min($block_early, [get_property $pin arrival_max_rise])}]
  }
  # Each split: parent net name, then what undoes it
  set splits [dict create]
  set before [dict create]
  set plans {}
  dict for {name net} $nets {
    set parts [cpr_leaf_parts $net]
    if {![llength $parts]} { continue }
    lassign $parts driver sinks dummies
    # The trim's one-level gate leaves keep the groups it gave them
    if {[llength $sinks] < 2 || [string match clkbuf_flat_* [$driver getName]]} { continue }
    lassign [$driver getLocation] dx dy
    set far 0
    set points {}
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      lappend points [list $x $y $iterm]
      set far [expr {max($far, abs($x - $dx) + abs($y - $dy))}]
    }
    if {$far <= $limit} { continue }
    set seed_distance -1
    # Seeds: the two registers farthest apart
    foreach a $points {
      foreach b $points {
        set d [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
        if {$d > $seed_distance} {
          set seed_distance $d
          set centres [list [lrange $a 0 1] [lrange $b 0 1]]
        }
      }
    }
    for {set round 0} {$round < 20} {incr round} {
      set groups [list {} {}]
      foreach p $points {
        lassign $p x y
        set d0 [expr {abs($x - [lindex $centres 0 0]) + abs($y - [lindex $centres 0 1])}]
        set d1 [expr {abs($x - [lindex $centres 1 0]) + abs($y - [lindex $centres 1 1])}]
        set g [expr {$d0 <= $d1 ? 0 : 1}]
        lset groups $g [concat [lindex $groups $g] [list [lindex $p 2]]]
      }
      if {![llength [lindex $groups 0]] || ![llength [lindex $groups 1]]} { break }
      set moved [list [cpr_leaf_centre [lindex $groups 0]] [cpr_leaf_centre [lindex $groups 1]]]
      if {$moved eq $centres} { break }
      set centres $moved
    }
    lassign $groups near away
    if {$seed_distance == 0 || ![llength $near] || ![llength $away]} {
      utl::report "Clock leaves: $name left as it is (its registers form no two groups)"
      continue
    }
    lassign $centres near_centre away_centre
    if {abs([lindex $away_centre 0] - $dx) + abs([lindex $away_centre 1] - $dy)
        < abs([lindex $near_centre 0] - $dx) + abs([lindex $near_centre 1] - $dy)} {
      lassign [list $away $near] near away
      lassign [list $away_centre $near_centre] near_centre away_centre
    }
    set parent [[$driver findITerm A] getNet]
    if {![dict exists $before [$parent getName]]} {
      dict set before [$parent getName] [cpr_leaf_span [cpr_leaf_registers_below $parent] $pins]
    }
    lappend plans [list $name $net $driver $sinks $dummies $dx $dy $parent $near $away $near_centre $away_centre $far]
  }
  # Then every split at once, before the estimates change
  foreach plan $plans {
    lassign $plan name net driver sinks dummies dx dy parent near away near_centre away_centre far
    set buffer [odb::dbInst_create $block [$driver getMaster] "${name}_reach"]
    set new_net [odb::dbNet_create $block "${name}_reach"]
    $new_net setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} { $new_net setNonDefaultRule [$net getNonDefaultRule] }
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $new_net
    foreach iterm $away {
      $iterm disconnect
      $iterm connect $new_net
    }
    $buffer setLocation {*}$away_centre
    $buffer setPlacementStatus PLACED
    cpr_leaf_place $driver $dummies {*}$near_centre
    dict lappend splits [$parent getName] [list $name $net $driver $dummies $dx $dy $buffer $new_net $away \
      [expr {double($far) / $dbu}] [llength $near]]
  }
  if {![dict size $splits]} {
    utl::report "Clock leaves: no leaf net reaches more than $reach um"
    return
  }
  estimate_parasitics -placement
  set kept 0
  set undone 0
  dict for {parent_name entries} $splits {
    lassign [dict get $before $parent_name] early_before late_before
    lassign [cpr_leaf_span [cpr_leaf_registers_below [$block findNet $parent_name]] $pins] early_after late_after
    set keep [expr {$late_after <= $late_before && $early_after >= $block_early}]
    foreach entry $entries {
      lassign $entry name net driver dummies dx dy buffer new_net away far stay
      if {$keep} {
        utl::report [format "Clock leaves: %s reaches %.1f um, %d registers stay on %s, %d move to %s" \
          $name $far $stay [$driver getName] [llength $away] [$buffer getName]]
        incr kept
      } else {
        foreach iterm $away {
          $iterm disconnect
          $iterm connect $net
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $new_net
        cpr_leaf_place $driver $dummies $dx $dy
        utl::report [format "Clock leaves: %s reaches %.1f um, left whole (below %s: latest %.1f -> %.1f ps, earliest %.1f -> %.1f ps)" \
          $name $far $parent_name $late_before $late_after $early_before $early_after]
        incr undone
      }
    }
  }
  utl::report "Clock leaves: $kept leaf nets split, reaching more than $reach um; $undone left whole"
  estimate_parasitics -placement
}

cpr_leaf_offsets $::env(CPR_CLOCK_LEAF_OFFSET)
cpr_clock_leaves $::env(CPR_CLOCK_LEAF_SLEW)
