source $::env(FLOW_DIR)/common.tcl

load_stage 7_grt 1 {SS FF}

detailed_route -output_drc $reports/8_drt.drc.rpt -verbose 1

# The router's markers, and nets left without wires, stop the stage.
set markers [open $reports/8_drt.drc.rpt]
set text [read $markers]
close $markers
if {[string trim $text] ne ""} {
  error "detailed routing left markers, see $reports/8_drt.drc.rpt"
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

# Fill
# Every Vt in use needs fillers of its own implant.
set fillers {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement
check_supplies
check_constraints

# Extraction drops the router's patches, so the layout is written first.
write_db $build_dir/8_drt.odb
write_def $build_dir/8_drt.def
write_verilog $build_dir/8_drt.v

# The timer takes the extracted values only through a SPEF.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/8_drt.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/8_drt.spef
}
report_stage 8_drt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew
