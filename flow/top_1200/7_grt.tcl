source $::env(FLOW_DIR)/common.tcl

load_routed 6_cts

# Global route
# Detailed routing starts only from a route with no gcell edge short of
# tracks; overflow into the share kept back for detailed routing is reported.
route_globally -verbose -congestion_report_file $reports/7_grt.congestion.rpt
estimate_parasitics -global_routing
read_constraints 1
set_cell_choice
add_port_hold_reference
keep_port_buffers
report_worst_slack -max
report_worst_slack -min

# Repair on routed wires
# No repair_design here: on global routes it buffers every net whose guides
# touch a lane, and the buffers crowd the foot. Slew and load were repaired
# at the tree.
# Setup is repaired to 10 ps over, the loss from global to detailed routes
# that the first routed pass showed (+8.0 to -4.1 ps).
global_route -start_incremental
set_cell_choice 1
repair_timing -setup -setup_margin 10
set_cell_choice
repair_timing -hold -hold_margin 0
repair_shift_hold 1
set_cell_choice 1
repair_timing -setup -setup_margin 10
set_cell_choice
detailed_placement
route_globally -end_incremental
check_placement
check_supplies
check_constraints

estimate_parasitics -global_routing
report_stage 7_grt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew
report_clock_gates $reports/7_grt.gates.rpt
report_current_outputs $reports/7_grt.current_outputs.rpt

write_db $build_dir/7_grt.odb
