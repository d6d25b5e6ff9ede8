# ECO stage 7: parasitics and timing of the ECO'd top

source $::env(FLOW_DIR)/common.tcl

read_libraries {SS FF}
read_db $::env(BUILD_DIR)/6_fill.odb
read_constraints 1
set_wire_values

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/9_eco.spef
foreach corner {SS FF} {
  read_spef -corner $corner $::env(BUILD_DIR)/9_eco.spef
}
report_stage 7_rcx
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Paths through the new cells
set new_pins [get_pins -quiet eco1_*/*]
report_checks -path_delay max -through $new_pins -group_path_count 5 -fields {slew capacitance fanout} \
  > $reports/7_rcx.eco_setup.rpt
report_checks -path_delay min -through $new_pins -group_path_count 5 > $reports/7_rcx.eco_hold.rpt
write_db $::env(BUILD_DIR)/7_rcx.odb
