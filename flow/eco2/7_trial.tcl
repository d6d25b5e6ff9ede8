# Trial of a metal-only fix on the lane with its spares
#
# Not part of the release: a copy of release 1.2's routed lane takes two
# spare inverters of one control group into use, in series in front of one
# logic input, so that the function stays the same. The inverters leave their
# tie net and lose dont_touch; the net that fed the input now feeds the first
# inverter, and the second drives the input. Then only metal changes:
# incremental global route of the touched nets, detailed route, parasitics.
# The stage fails unless every cell keeps its master, place and orientation,
# no cell is added or removed, the router leaves no marker and every net has
# its wires.

source $::env(FLOW_DIR)/common.tcl

if {$level ne "cdu_lane"} { fail "the trial runs on the lane" }
set trial_group $::env(TRIAL_GROUP)

eco2_load $::env(START_DB) {SS FF} 1
foreach corner {SS FF} {
  read_spef -corner $corner $::env(START_SPEF)
}
eco2_routing_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Every cell's master, place and orientation before the fix
proc placement_of {block} {
  set placed {}
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] \
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $placed
}
set before [placement_of $block]

# The two inverters of the group, and their tie net
set first [$block findInst ${trial_group}_inv_1]
set second [$block findInst ${trial_group}_inv_2]
if {$first eq "NULL" || $second eq "NULL"} { fail "group $trial_group has no inverters 1 and 2" }
foreach inst [list $first $second] {
  set input [$inst findITerm A]
  set tie_net [$input getNet]
  if {$tie_net eq "NULL" || ![string match ${trial_group}_low_* [$tie_net getName]]} {
    fail "[$inst getName] is not tied to its group"
  }
  if {[[$inst findITerm Y] getNet] ne "NULL"} { fail "[$inst getName] already drives a net" }
}
lassign [$first getLocation] group_x group_y

# The input to fix: a data input of a logic cell near the group, on a net
# with few loads and no port, with at least 100 ps of setup and 30 ps of hold
# at the sign-off corners, so that two inverters do not break timing.
set best ""
set best_distance 1e9
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[string match spare_g* $name] || ![regexp {^[A-Za-z0-9_]+$} $name]} continue
  if {[$master getType] ne "CORE"} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP|ICG|TIE)} [$master getName]]} continue
  lassign [$inst getLocation] x y
  set distance [expr {(abs($x - $group_x) + abs($y - $group_y)) / double($dbu)}]
  if {$distance >= $best_distance || $distance > 20.0} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    if {$pin in {CLK SE SI}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    if {[llength [$net getITerms]] > 4 || [$net isDoNotTouch]} continue
    set sta_pin [get_pins $name/$pin]
    set setup [get_property $sta_pin slack_max]
    set hold [get_property $sta_pin slack_min]
    if {$setup eq "" || $hold eq "" || $setup < 100.0 || $hold < 30.0} continue
    set best $iterm
    set best_distance $distance
    break
  }
}
if {$best eq ""} { fail "no input near $trial_group with margin for the trial" }
set target_inst [[$best getInst] getName]
set target_pin [[$best getMTerm] getName]
set old_net [$best getNet]
set old_name [$old_net getName]
puts "trial: input $target_inst/$target_pin on net $old_name, [format %.1f $best_distance] um from ${trial_group}_inv_1"
set setup_before [get_property [get_pins $target_inst/$target_pin] slack_max]
set hold_before [get_property [get_pins $target_inst/$target_pin] slack_min]
report_checks -path_delay max -through [get_pins $target_inst/$target_pin] -format full_clock_expanded \
  > $reports/7_trial.before_setup.rpt

# The edit, in the database alone: netlist and wires, no cell moves.
set touched [list $old_name]
foreach inst [list $first $second] {
  set input [$inst findITerm A]
  set tie_net [$input getNet]
  $inst setDoNotTouch 0
  $tie_net setDoNotTouch 0
  $input disconnect
  $tie_net setDoNotTouch 1
  lappend touched [$tie_net getName]
}
$best disconnect
[$first findITerm A] connect $old_net
set middle [odb::dbNet_create $block trial_fix_a]
[$first findITerm Y] connect $middle
[$second findITerm A] connect $middle
set out [odb::dbNet_create $block trial_fix_b]
[$second findITerm Y] connect $out
$best connect $out
lappend touched trial_fix_a trial_fix_b
set touched [lsort -unique $touched]

# A bad input for the judgement below (tests/cases), never set in the flow
if {[info exists ::env(TRIAL_CASE)] && $::env(TRIAL_CASE) ne ""} {
  source $::env(TRIAL_CASE)
}

global_route -start_incremental
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/7_trial.congestion.rpt -verbose

set markers_file $reports/7_trial.drc.rpt
file delete -force $markers_file
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_routing_layer \
  -output_drc $markers_file -verbose 1

# Judgement
set failures {}
if {[file exists $markers_file] && [string trim [read [open $markers_file]]] ne ""} {
  lappend failures "detailed routing left markers, see $markers_file"
}
set open_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { lappend open_nets [$net getName] }
}
if {[llength $open_nets]} {
  lappend failures "[llength $open_nets] nets without wires, such as [lrange $open_nets 0 4]"
}
set after [placement_of $block]
set changed 0
dict for {name place} $before {
  if {![dict exists $after $name] || [dict get $after $name] ne $place} { incr changed }
}
if {$changed || [dict size $after] != [dict size $before]} {
  lappend failures "$changed cells changed master, place or orientation, [dict size $after] cells against [dict size $before]"
}

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $eco_dir/7_trial.spef
foreach corner {SS FF} {
  read_spef -corner $corner $eco_dir/7_trial.spef
}
set setup_after [get_property [get_pins $target_inst/$target_pin] slack_max]
set hold_after [get_property [get_pins $target_inst/$target_pin] slack_min]
report_checks -path_delay max -through [get_pins $target_inst/$target_pin] -format full_clock_expanded \
  > $reports/7_trial.after_setup.rpt
report_worst_slack -max
report_worst_slack -min

write_db $eco_dir/7_trial.odb
write_verilog $eco_dir/7_trial.v
write_def $eco_dir/7_trial.def
set summary [open $eco_dir/trial.txt w]
puts $summary "input          $target_inst/$target_pin, net $old_name"
puts $summary "spares used    ${trial_group}_inv_1, ${trial_group}_inv_2 ([format %.1f $best_distance] um away)"
puts $summary "nets touched   [join $touched {, }]"
puts $summary "cells changed  $changed of [dict size $before] (master, place, orientation)"
puts $summary "nets unwired   [llength $open_nets]"
puts $summary [format "setup at input %.1f ps before, %.1f ps after (worst of SS and FF)" $setup_before $setup_after]
puts $summary [format "hold at input  %.1f ps before, %.1f ps after (worst of SS and FF)" $hold_before $hold_after]
close $summary
puts [read [open $eco_dir/trial.txt]]

if {[llength $failures]} {
  foreach failure $failures { puts "trial: FAIL $failure" }
  exit 1
}
puts "trial: PASS only metal changed"
