# Slack of the top in one corner and mode: the whole top, and the paths
# through each net that the patch touches

source $::env(FLOW_DIR)/common.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
set ::SIGNOFF_MODE $mode
read_libraries $corner
read_db $::env(DATABASE)
read_constraints 1 $mode
read_spef $::env(SPEF)
set block [ord::get_db_block]

proc picoseconds {value} {
  if {$value eq "" || abs($value) > 1e6} { return "-" }
  return [format %.1f $value]
}

set report [open $::env(REPORT) w]
foreach {delay name} {max setup min hold} {
  # the timer's internal unit is the second
  set whole [expr {1e12 * [sta::worst_slack_cmd $delay]}]
  puts $report [format "%-3s %-6s %-6s %-22s %8.1f ps" $corner $mode $name "whole top" $whole]
}

# A touched net's slack is the worst of the paths through its driver. Nets
# that release 1.2 lacks are left out of its side.
foreach name [eco2_read_list $::env(NETS)] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  }
  if {$driver eq ""} continue
  set pin [get_pins $driver]
  puts $report [format "%-3s %-6s %-6s %-22s %8s ps  hold %8s ps  driver %s" $corner $mode net $name \
    [picoseconds [get_property $pin slack_max]] [picoseconds [get_property $pin slack_min]] $driver]
}

# The patched registers' inputs
foreach register [eco2_read_list $::env(REGISTERS)] {
  set inst [$block findInst $register]
  if {$inst eq "NULL"} continue
  set pin [get_pins "$register/D"]
  puts $report [format "%-3s %-6s %-6s %-22s %8s ps  hold %8s ps  %s" $corner $mode input D \
    [picoseconds [get_property $pin slack_max]] [picoseconds [get_property $pin slack_min]] $register]
}
close $report
