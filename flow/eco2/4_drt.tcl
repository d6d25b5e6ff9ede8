# Spare stage 4: detailed route of the nets without wires

source $::env(FLOW_DIR)/common.tcl

eco2_load $eco_dir/3_grt.odb
eco2_routing_layers

set markers_file $reports/4_drt.drc.rpt
file delete -force $markers_file
if {$level eq "cdu_lane"} {
  # As in the lane's own route: no M1 wire runs over a pin's cuts.
  detailed_route -bottom_routing_layer M2 -top_routing_layer $top_routing_layer \
    -output_drc $markers_file -verbose 1
} else {
  detailed_route -output_drc $markers_file -verbose 1
}

# The router's markers, and nets left without wires, stop the stage.
if {[file exists $markers_file] && [string trim [read [open $markers_file]]] ne ""} {
  write_db $eco_dir/4_drt_unclean.odb
  error "detailed routing left markers, see $markers_file"
}
set open_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend open_nets [$net getName]
  }
}
if {[llength $open_nets]} {
  error "[llength $open_nets] nets without wires, such as [lrange $open_nets 0 4]"
}

write_db $eco_dir/4_drt.odb
