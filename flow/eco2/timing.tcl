# Slack of one level in one corner and mode, on its released routed database
# or on the one with spares: the whole level, and the registers on the leaf
# nets that the spare flops joined

source $::env(FLOW_DIR)/common.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
set ::SIGNOFF_MODE $mode
if {$level eq "cdu_lane"} {
  read_db $::env(DATABASE)
  read_timing_views $corner
  set_layout_rules
  set ::clock_tree_built 1
  read_constraints
} else {
  read_libraries $corner
  read_db $::env(DATABASE)
  read_constraints 1 $mode
}
read_spef $::env(SPEF)

# Registers clocked by the joined leaves, spare flops aside
set block [ord::get_db_block]
set leaf_registers {}
foreach name [eco2_read_list $::env(LEAVES)] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "leaf net $name is not in $::env(DATABASE)" }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![string match spare_g* [$inst getName]]} {
      lappend leaf_registers [$inst getName]
    }
  }
}
set leaf_cells [get_cells $leaf_registers]

set report [open $::env(REPORT) w]
foreach {delay name} {max setup min hold} {
  # the timer's internal unit is the second
  set whole [expr {1e12 * [sta::worst_slack_cmd $delay]}]
  set total [expr {1e12 * [sta::total_negative_slack_cmd $delay]}]
  set worst none
  foreach direction {-to -from} {
    set path [lindex [find_timing_paths -path_delay $delay $direction $leaf_cells -group_path_count 1] 0]
    if {$path eq ""} continue
    set slack [expr {1e12 * [$path slack]}]
    if {$worst eq "none" || $slack < $worst} { set worst $slack }
  }
  if {$worst ne "none"} { set worst [format %.1f $worst] }
  puts $report [format "%-3s %-6s %-6s whole %7.1f ps  tns %7.1f ps  joined leaves %s ps" \
    $corner $mode $name $whole $total $worst]
}

# Routed utilization: the lane's cells and banks over its core, the top's
# cells over its rows in the spine and the clock band, fill and decap aside
set cells 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  if {[$master isBlock] && $level ne "cdu_lane"} continue
  set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
}
set area 0.0
if {$level eq "cdu_lane"} {
  set core [$block getCoreArea]
  set area [expr {double([$core dx]) * [$core dy]}]
} else {
  foreach row [$block getRows] {
    set box [$row getBBox]
    set area [expr {$area + double([$box dx]) * [$box dy]}]
  }
}
puts $report [format "%-3s %-6s utilization %.2f %% (%.1f um2 of cells)" $corner $mode \
  [expr {100.0 * $cells / $area}] [expr {$cells / 1e6}]]
close $report
