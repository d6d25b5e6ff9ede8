source $::env(FLOW_DIR)/common.tcl

load_stage 4_spares

# Port buffers
# buffer_ports passes by ports under case analysis, so scan_en and test_mode
# are buffered with it lifted.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
buffer_ports -inputs -outputs
set_case_analysis 0 $test_ports
keep_port_buffers

# Repair
# scan_en and test_mode would keep all their loads without -case_ports. Nets run
# the spine's length, and placement estimates let a 300 um one pass that broke
# the lanes' slew limit once routed, so wires are cut at 100 um. Slew and load
# are repaired in LVT and RVT; SLVT is freed for setup repair alone.
estimate_parasitics -placement
repair_design_with_test_ports -case_ports -max_wire_length 100
set_cell_choice 1
repair_timing -setup
set_cell_choice

# Legalize
detailed_placement
check_placement
check_supplies
check_constraints

estimate_parasitics -placement
report_stage 5_dpl
report_spare_reach $reports/5_dpl.spares.rpt
report_current_outputs $reports/5_dpl.current_outputs.rpt

write_db $build_dir/5_dpl.odb
write_def $build_dir/5_dpl.def

# Congestion
# A trial global route on the placed cells, for its overflow map only; the
# database above stays unrouted.
global_route -allow_congestion -verbose -congestion_report_file $reports/5_dpl.congestion.rpt
