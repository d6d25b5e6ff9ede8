# Bad input for check_floorplan.tcl: the placed lane with one bank mirrored,
# so that its pins face east, away from its channel
read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  $inst setPlacementStatus PLACED
  $inst setOrient MY
  $inst setPlacementStatus FIRM
  puts "mirrored [$inst getName]"
  break
}
write_def $::env(CASE_OUTPUT)
