# Pin sides by interface

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

proc cpr_port_names {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} { lappend names $name ; break }
    }
  }
  return $names
}

# West: clock in the south-west corner, then reset and scan, then the two input streams
set control_top 12.0
set_io_pin_constraint -pin_names clk -region left:0-1
set_io_pin_constraint -pin_names [cpr_port_names $block {rst_n scan_en scan_in* scan_out*}] \
  -region left:1-$control_top
set_io_pin_constraint -pin_names [cpr_port_names $block {pd_* src_*}] \
  -region left:$control_top-$die_height

# North: residuals on the western half, levels on the eastern half
set middle [expr {$die_width / 2}]
set_io_pin_constraint -pin_names [cpr_port_names $block {res_*}] -region top:0-$middle
set_io_pin_constraint -pin_names [cpr_port_names $block {lvl_*}] -region top:$middle-$die_width

# East: reconstructed, neighbour and weight streams
set_io_pin_constraint -pin_names [cpr_port_names $block {rec_* nbr_* wt_*}] -region right:*
