# Four weak buffers in front of the clock pin named by LATE_PIN, so the latest arrival and the skew grow

read_db $::env(METRIC_DB)
set block [ord::get_db_block]

# The pin comes by its timing name, with the brackets unescaped
set clock_pin [sta::sta_to_db_pin [get_pins $::env(LATE_PIN)]]
set sink [$clock_pin getInst]
set net [$clock_pin getNet]
set master [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
lassign [$sink getLocation] x y

for {set index 0} {$index < 4} {incr index} {
  set buffer [odb::dbInst_create $block $master late_sink_buffer_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set next [odb::dbNet_create $block late_sink_net_$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $next
  set net $next
}
$clock_pin disconnect
$clock_pin connect $net

write_db $::env(EDITED_DB)
