# Release 1.3 stage 4: detailed route, and the final netlist and DEF

source $::env(FLOW_DIR)/common.tcl

eco2_load $eco_dir/3_grt.odb
set block [ord::get_db_block]

set markers_file $reports/4_drt.drc.rpt
file delete -force $markers_file
detailed_route -output_drc $markers_file -verbose 1

# Markers, nets left without wires and any change to a cell stop the stage.
if {[file exists $markers_file] && [string trim [read [open $markers_file]]] ne ""} {
  write_db $eco_dir/4_drt_unclean.odb
  error "detailed routing left markers, see $markers_file"
}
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
eco3_same_placement [eco3_read_placement $eco_dir/placement_start.txt] $block
check_placement
check_supplies

write_db $eco_dir/4_drt.odb
write_def $eco_dir/9_eco.def
write_verilog $eco_dir/9_eco.v
