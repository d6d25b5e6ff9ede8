source [file join [file dirname [info script]] common.tcl]

load_stage 3_scan
set_layout_rules
read_constraints
check_constraints

global_placement -timing_driven -routability_driven -density 0.60

estimate_parasitics -placement
report_stage 4_gpl
save_stage 4_gpl
