# Release 1.3 stage 5: the touched nets' wires spliced into the database
#
# The connected database takes from the held route the wires of the touched
# nets and of the few nets left free beside the rewired cells, so every other
# net keeps release 1.2's wires.

source $::env(FLOW_DIR)/common.tcl

eco2_load $eco_dir/3_grt.odb
set block [ord::get_db_block]
set touched [eco2_read_list $eco_dir/nets_touched.txt]

# The wires of the touched nets and of the nets left free
set held_wires {}
source $eco_dir/4_drt_wires.tcl
set spliced [concat $touched [eco2_read_list $eco_dir/nets_free.txt]]
foreach name $spliced {
  if {![dict exists $held_wires $name]} { error "the held route has no wires of $name" }
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  eco3_build_wire $net [dict get $held_wires $name]
}
puts "eco3: wires of [llength $spliced] nets spliced"

# Markers, nets without wires and any change to a cell stop the stage.
set open_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend open_nets [$net getName]
  }
}
if {[llength $open_nets]} {
  error "[llength $open_nets] nets without wires, such as [lrange $open_nets 0 4]"
}
set markers_file $reports/5_splice.drc.rpt
file delete -force $markers_file
detailed_route -check_only -output_drc $markers_file -verbose 1
if {[file exists $markers_file] && [string trim [read [open $markers_file]]] ne ""} {
  error "the spliced layout has markers, see $markers_file"
}
eco3_same_placement [eco3_read_placement $eco_dir/placement_start.txt] $block
check_placement
check_supplies

write_db $eco_dir/5_splice.odb
write_def $eco_dir/9_eco.def
write_verilog $eco_dir/9_eco.v
