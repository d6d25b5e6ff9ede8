# Pair 3 lifted by 10 um, which widens the channel below it
read_db $::env(DATABASE)
set block [ord::get_db_block]
set lift [expr {10 * [$block getDbUnitsPerMicron]}]
foreach name {u_lane6 u_lane7} {
  set lane [$block findInst $name]
  set status [$lane getPlacementStatus]
  $lane setPlacementStatus PLACED
  lassign [$lane getLocation] x y
  $lane setLocation $x [expr {$y + $lift}]
  $lane setPlacementStatus $status
}
write_db $::env(OUTPUT)
