# Scan chains stitched in placement order
# Flops are cut into equal bands by height, one chain a band. A chain runs east along the lower
# half of its band and back west along the upper half, so it starts and ends near the scan pins.

set block [ord::get_db_block]
set chains $::env(CPR_SCAN_CHAINS)

source $::env(CPR_FLOW)/scan_nets.tcl

# Flops by height
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
set count [llength $flops]
if {$count < $chains} { utl::error FLW 920 "only $count scan flops" }
set flops [lsort -integer -index 1 $flops]

for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set band [lrange $flops $first $last]
  set half [expr {[llength $band] / 2}]
  set order [concat \
    [lsort -integer -increasing -index 0 [lrange $band 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 0 [lrange $band $half end]]]

  set previous [cpr_scan_input_net $block "scan_in\[$chain\]"]
  foreach entry $order {
    set inst [lindex $entry 2]
    [$inst findITerm SI] connect $previous
    set previous [cpr_net_of $block [$inst findITerm QN] [$inst getName]]
  }
  cpr_drive_scan_output $block "scan_out\[$chain\]" $previous
  utl::report "Scan chain $chain: [llength $order] flops"
}

# Port buffers
# Every port must meet its flop through one buffer. The floorplan buffered the ports while the
# scan ports were still open or tied, so the chains' ends get theirs here, beside the pin.
set core [$block getCoreArea]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]

proc cpr_only_buffer {net pin} {
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} { return 0 }
  set iterm [lindex $iterms 0]
  return [expr {[string match BUF* [[[$iterm getInst] getMaster] getName]] \
    && [[$iterm getMTerm] getName] eq $pin}]
}

for {set chain 0} {$chain < $chains} {incr chain} {
  foreach {port pin} [list "scan_in\[$chain\]" A "scan_out\[$chain\]" Y] {
    set bterm [$block findBTerm $port]
    set port_net [$bterm getNet]
    if {[cpr_only_buffer $port_net $pin]} { continue }

    set base [string map {[ _ ] {}} $port]
    set buffer [odb::dbInst_create $block $buffer_master "${base}_port_buffer"]
    set inner_net [odb::dbNet_create $block "${base}_port"]
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
      $iterm connect $inner_net
    }
    if {$pin eq "A"} {
      [$buffer findITerm A] connect $port_net
      [$buffer findITerm Y] connect $inner_net
    } else {
      [$buffer findITerm A] connect $inner_net
      [$buffer findITerm Y] connect $port_net
    }

    set box [$bterm getBBox]
    set x [expr {max([$core xMin], min([$box xMin], [$core xMax] - [$buffer_master getWidth]))}]
    set y [expr {max([$core yMin], min([$box yMin], [$core yMax] - [$buffer_master getHeight]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::report "Port buffer on $port"
  }
}

# Buffers that timing-driven placement added, and the port buffers, have no supply connections yet
global_connect
