source [file join [file dirname [info script]] common.tcl]
source $flow_dir/floorplan_settings.tcl
source $flow_dir/repair.tcl

load_stage 6_cts {SS FF}
set_layout_rules
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_constraints
check_constraints
time_scan_paths

# M1 only reaches pins, and clocks keep to the two upper layers.
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer 0.25

global_route -guide_file $build_dir/7_grt.guide \
  -congestion_report_file $build_dir/7_grt_congestion.rpt

estimate_parasitics -global_routing
report_stage 7_grt_before_repair

# Repair on the routes, and route what it changed
global_route -start_incremental
repair_design
repair_setup_in_order
repair_hold
detailed_placement
global_route -end_incremental
check_placement -verbose

# The kit's LEF has no antenna rules and no diode cell, so the repair is a check.
tee -quiet -variable antennas check_antennas
puts $antennas
if {![regexp {Found 0 net violations} $antennas] && [regexp -nocase {violat} $antennas]} {
  fail "antenna violations after global route"
}

connect_supplies
check_supply_grid

estimate_parasitics -global_routing
report_stage 7_grt
report_hold_buffers 7_grt
save_stage 7_grt
