# Every cell that has a twin with the suffix VT_SUFFIX (SL, R or L) is swapped to it

read_db $::env(METRIC_DB)
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(L|R|SL)$} $name _ASAP7_75t_$::env(VT_SUFFIX) twin_name] || $twin_name eq $name} continue
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} { error "no master $twin_name" }
  if {![$inst swapMaster $twin]} { error "[$inst getName] can't take $twin_name" }
  incr swapped
}
puts "swapped $swapped cells to _$::env(VT_SUFFIX)"

write_db $::env(EDITED_DB)
