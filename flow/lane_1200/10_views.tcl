source [file join [file dirname [info script]] common.tcl]

set view $::env(VIEW_CORNER)

# Abstract: every layer that the lane uses is blocked whole, pins aside
# (signals on M4, supplies on the M6 straps).
if {$view eq "abstract"} {
  read_db $build_dir/9_final.odb
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
  exit 0
}

# Timing view of one corner, alone in its session. With several corners
# loaded, a fast view takes the slow clock-to-output and hides hold at the top.
# The clock port gets no driving cell, which the model would count into every
# arc.
set corner [string toupper $view]
if {$corner ni {SS TT FF}} { fail "no corner $view" }
load_stage 9_final $corner
set ::SDC_PORT_DRIVERS 0
set ::clock_tree_built 1
read_constraints
check_constraints
time_scan_paths
write_sdc $build_dir/10_views_$view.sdc
if {[regexp {set_driving_cell} [read [open $build_dir/10_views_$view.sdc]]]} {
  fail "the constraints as read still set a driving cell"
}

read_spef $build_dir/9_final.spef
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${level}_$view -cell_name $level $build_dir/${level}_$view.lib
