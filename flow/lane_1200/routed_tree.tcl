source [file join [file dirname [info script]] common.tcl]
source $flow_dir/repair.tcl
source $flow_dir/tree.tcl

# The tree report of a routed lane, on its extracted wires
set stage $::env(TREE_STAGE)
load_stage $stage {SS FF}
set ::clock_tree_built 1
read_constraints
check_constraints
foreach corner {SS FF} {
  read_spef -corner $corner $::env(TREE_SPEF)
}
check_spare_flops 0
tee -file $::env(TREE_REPORT) [list report_tree $stage]
if {[llength $::banks_off]} { fail "banks clocked out of their window: $::banks_off" }
