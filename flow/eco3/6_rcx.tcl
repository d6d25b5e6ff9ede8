# Release 1.3 stage 6: parasitics and timing of the patched top

source $::env(FLOW_DIR)/common.tcl

eco2_load $eco_dir/5_splice.odb {SS FF}
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $eco_dir/9_eco.spef
foreach corner {SS FF} {
  read_spef -corner $corner $eco_dir/9_eco.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end > $reports/6_rcx.setup_ends.rpt
report_checks -path_delay min -group_path_count 5 -format end > $reports/6_rcx.hold_ends.rpt
write_db $eco_dir/6_rcx.odb
