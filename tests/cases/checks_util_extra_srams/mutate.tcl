# The lane with a second register file placed on each bank
read_db $::env(DATABASE)
set block [ord::get_db_block]
set added 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "fakeregfile_128x64"} continue
  set copy [odb::dbInst_create $block $master extra_bank_$added]
  $copy setOrient [$inst getOrient]
  $copy setLocation {*}[$inst getLocation]
  $copy setPlacementStatus PLACED
  incr added
}
puts "$added register files added"
write_db $::env(OUTPUT)
