# Bad input for check_floorplan.tcl: the placed lane with the scan input of
# one flop taken off its chain
read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]
set flops [lsort -dictionary [lmap inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  $inst getName
}]]
set flop [$block findInst [lindex $flops [expr {[llength $flops] / 2}]]]
[$flop findITerm SI] disconnect
puts "cut the chain at [$flop getName]"
write_def $::env(CASE_OUTPUT)
