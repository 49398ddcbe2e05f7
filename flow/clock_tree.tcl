# Clock pin buffer, and the SRAM clock pins on the register tree
proc cpr_behind_gate {net} {
  while {1} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver [$pin getInst] }
    }
    if {$driver eq ""} { return 0 }
    if {[string match ICG* [[$driver getMaster] getName]]} { return 1 }
    set net ""
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { set net [$pin getNet] }
    }
    if {$net eq ""} { return 0 }
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Trunk buffer at the clock pin
# The tree builder leaves the pin driving a long wire to its first buffer, which costs every
# register about 45 ps behind the port's driver.
set port [$block findBTerm clk]
set port_net [$port getNet]
set loads {}
foreach pin [$port_net getITerms] {
  if {[$pin isInputSignal]} { lappend loads $pin }
}
set pin_box [[lindex [$port getBPins] 0] getBBox]
set core [$block getCoreArea]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL] clk_pin_buffer]
set trunk_net [odb::dbNet_create $block clk_trunk]
$trunk_net setSigType CLOCK
foreach pin $loads {
  $pin disconnect
  $pin connect $trunk_net
}
[$buffer findITerm A] connect $port_net
[$buffer findITerm Y] connect $trunk_net
$buffer setLocation [expr {max([$pin_box xMin], [$core xMin] + $dbu)}] [expr {max([$pin_box yMin], [$core yMin] + $dbu)}]
$buffer setPlacementStatus PLACED

# SRAM clock pins onto the register tree
# Each SRAM gets a clock buffer of its own at its clock pin, fed from the tree two levels above
# the leaf buffer of the nearest register that no clock gate drives (one SRAM to a leaf). An
# SRAM's clock pin takes 25 fF, as much as a dozen registers with their wire: hung on a register
# leaf itself (run r27), it made that leaf the slowest of the tree and the SRAM u_pbuf.g_macro[1]
# the latest sink of the block. On r27's tree, the estimates put the eight SRAM pins at 351.0 to
# 365.5 ps with a buffer fed from the net above the leaf, still among the latest sinks, and at
# 332.0 to 335.1 ps fed from one level higher, about 30 ps ahead of their registers. That costs
# setup only on the paths into the SRAMs, and gives their inputs hold margin.
# Where several SRAM buffers would hang on one net, a feed buffer drives them instead (below).
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} { lappend registers $inst }
}
set used {}
set sram_buffer [[ord::get_db] findMaster $::env(CPR_CLOCK_SRAM_BUFFER)]
set plans {}
set shared [dict create]
foreach sram_clock $::cpr_sram_clocks {
  set box [$sram_clock getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best_net ""
  set best_distance 1e18
  foreach register $registers {
    lassign [$register getLocation] rx ry
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$distance < $best_distance} {
      set net [[$register findITerm CLK] getNet]
      if {[$net getName] ni $used && ![cpr_behind_gate $net]} {
        set best_distance $distance
        set best_net $net
      }
    }
  }
  lappend used [$best_net getName]
  set leaf_driver ""
  foreach pin [$best_net getITerms] {
    if {[$pin isOutputSignal]} { set leaf_driver [$pin getInst] }
  }
  if {$leaf_driver eq "" || ![string match BUF* [[$leaf_driver getMaster] getName]]} {
    utl::error FLW 962 "[$best_net getName] has no leaf buffer for [[$sram_clock getInst] getName]"
  }
  set parent [[$leaf_driver findITerm A] getNet]
  set parent_driver ""
  foreach pin [$parent getITerms] {
    if {[$pin isOutputSignal]} { set parent_driver [$pin getInst] }
  }
  if {$parent_driver eq "" || ![string match BUF* [[$parent_driver getMaster] getName]]} {
    utl::error FLW 963 "[$parent getName] has no buffer above it for [[$sram_clock getInst] getName]"
  }
  set parent [[$parent_driver findITerm A] getNet]
  lappend plans [list $sram_clock $parent $best_net $best_distance]
  dict lappend shared [$parent getName] $sram_clock
}

# SRAM buffers that would share one net get one feed buffer of the same kind, fed from the net
# above it, beside that net's driver. On run r30's tree four SRAM buffers hung on the level-5
# buffer clkbuf_5_7_0 beside the latest registers' leaves: once routed, its output slew was
# 33.6 ps against 17 to 22 ps at the levels above, and the SRAM buffers' inputs 60 ps.
set feeds [dict create]
set index 0
foreach plan $plans {
  lassign $plan sram_clock parent best_net best_distance
  incr index
  set source $parent
  set how "two levels above"
  if {[llength [dict get $shared [$parent getName]]] > 1} {
    if {![dict exists $feeds [$parent getName]]} {
      set parent_driver ""
      foreach pin [$parent getITerms] {
        if {[$pin isOutputSignal]} { set parent_driver [$pin getInst] }
      }
      if {$parent_driver eq "" || ![string match BUF* [[$parent_driver getMaster] getName]]} {
        utl::error FLW 964 "[$parent getName] has no buffer above it for the SRAM feed"
      }
      set above [[$parent_driver findITerm A] getNet]
      set feed_name "clkbuf_sram_feed_[expr {[dict size $feeds] + 1}]"
      set feed [odb::dbInst_create $block $sram_buffer $feed_name]
      set feed_net [odb::dbNet_create $block "clknet_sram_feed_[expr {[dict size $feeds] + 1}]"]
      $feed_net setSigType CLOCK
      [$feed findITerm A] connect $above
      [$feed findITerm Y] connect $feed_net
      $feed setLocation {*}[$parent_driver getLocation]
      $feed setPlacementStatus PLACED
      dict set feeds [$parent getName] $feed_net
      puts "$feed_name feeds the [llength [dict get $shared [$parent getName]]] SRAM buffers that\
 [$parent getName] would drive, from [$above getName]"
    }
    set source [dict get $feeds [$parent getName]]
    set how "by a feed buffer, three levels above"
  }
  set name "clkbuf_sram_$index"
  set buffer [odb::dbInst_create $block $sram_buffer $name]
  set net [odb::dbNet_create $block "clknet_sram_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $sram_clock connect $net
  # At the pin, on the macro's left edge; legalisation moves it out of the macro's halo
  set box [$sram_clock getBBox]
  $buffer setLocation [expr {[$box xMin] - [$sram_buffer getWidth]}] [$box yMin]
  $buffer setPlacementStatus PLACED
  puts "[[$sram_clock getInst] getName] clk on $name, fed from [$source getName] $how\
 the leaf [$best_net getName], [expr {$best_distance / 1000.0}] um from its register"
}
