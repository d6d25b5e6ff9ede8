# Slack of the paths that the ECO touched, and of the whole top, in one corner
# and mode, on release 1.0's routed top or on the ECO'd one

source $::env(FLOW_DIR)/common.tcl

read_libraries $::env(CORNER)
read_db $::env(DATABASE)
read_constraints 1 $::env(MODE)
read_spef $::env(SPEF)

set touched [get_cells {u_foot.u_registers.dropped* u_foot.u_register_port.read_data*}]
set report [open $::env(REPORT) w]
foreach {delay name} {max setup min hold} {
  # the timer's internal unit is the second
  set whole [expr {1e12 * [sta::worst_slack_cmd $delay]}]
  set path [lindex [find_timing_paths -path_delay $delay -to $touched -group_path_count 1] 0]
  set slack [expr {$path eq "" ? "none" : [format %.1f [expr {1e12 * [$path slack]}]]}]
  puts $report [format "%-8s %-6s %-6s whole %7.1f ps  touched %s ps" $::env(CORNER) $::env(MODE) $name $whole $slack]
}
close $report
