# Every RVT cell of the lane swapped for its SLVT twin. The database refuses
# to swap a dont_touch cell, so spare and tie cells stay as they are.
read_db $::env(DATABASE)
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} continue
  if {![regsub {_ASAP7_75t_R$} [[$inst getMaster] getName] _ASAP7_75t_SL twin]} continue
  set master [$db findMaster $twin]
  if {$master eq "NULL"} continue
  $inst swapMaster $master
  incr swapped
}
puts "$swapped cells swapped to SLVT"
write_db $::env(OUTPUT)
