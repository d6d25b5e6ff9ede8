# ECO stage 5: detailed route of the nets without wires

source $::env(FLOW_DIR)/common.tcl

read_libraries
read_db $::env(BUILD_DIR)/4_grt.odb
set_wire_values

detailed_route -output_drc $reports/5_drt.drc.rpt -verbose 1

# The router's markers, and nets left without wires, stop the stage.
set markers [open $reports/5_drt.drc.rpt]
set text [read $markers]
close $markers
if {[string trim $text] ne ""} {
  error "detailed routing left markers, see $reports/5_drt.drc.rpt"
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

write_db $::env(BUILD_DIR)/5_drt.odb
