# Pair 2 lifted by 1.08 um, half a row step: both channels beside it stay
# within 10 um, but the lanes no longer stand at the pair pitch
read_db $::env(DATABASE)
set block [ord::get_db_block]
set lift [expr {round(1.08 * [$block getDbUnitsPerMicron])}]
foreach name {u_lane4 u_lane5} {
  set lane [$block findInst $name]
  if {$lane eq "NULL"} { error "no $name in $::env(DATABASE)" }
  set status [$lane getPlacementStatus]
  $lane setPlacementStatus PLACED
  lassign [$lane getLocation] x y
  $lane setLocation $x [expr {$y + $lift}]
  $lane setPlacementStatus $status
}
write_db $::env(OUTPUT)
