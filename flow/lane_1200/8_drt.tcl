source [file join [file dirname [info script]] common.tcl]
source $flow_dir/floorplan_settings.tcl

load_stage 7_grt {SS FF}
set_layout_rules
set ::clock_tree_built 1
read_constraints
check_constraints
time_scan_paths

# Wires from M2 up, as in global route. An M1 wire run over a pin crosses the
# cell's V0 cuts, which the cell views don't show (V0.M1.AUX.3).
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set violations_file $build_dir/8_drt_violations.rpt
file delete -force $violations_file
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_routing_layer -output_drc $violations_file

set violations 0
if {[file exists $violations_file]} {
  set violations [regexp -all -line {^violation type} [read [open $violations_file]]]
}
puts "router violations $violations"
if {$violations} {
  write_db $build_dir/8_drt_unclean.odb
  fail "$violations router violations, see $violations_file"
}

connect_supplies
check_supply_grid

# The timer takes the extracted wires only through SPEF.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/8_drt.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/8_drt.spef
}
report_stage 8_drt
save_stage 8_drt
