# Scan flops: every DFFHQN becomes its SDFH twin, enable on scan_en

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match DFF* $name]} continue
  if {![regsub {^DFFHQN} $name SDFH twin_name]} {
    utl::error FLW 901 "[$inst getName]: $name has no scan twin"
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} { utl::error FLW 902 "no master $twin_name" }

  # swapMaster wants equal pin lists, so the twin is a new instance on the same nets
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $inst_name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
utl::report "Scan swap: $swapped flops now SDFH"
