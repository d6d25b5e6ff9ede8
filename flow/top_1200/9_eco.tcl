source $::env(FLOW_DIR)/common.tcl

load_routed 8_drt $build_dir/8_drt.spef
add_port_hold_reference
set block [ord::get_db_block]
keep_port_buffers

# Before
# Each cell's master and place, and each net's pins, so that the changes can
# be found afterwards.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [net_pins $net]
}
report_worst_slack -max
report_worst_slack -min
report_tns

# Particle port padding
# Hold buffers on a p_* input that misses setup are taken out one at a time
# where the paths through the buffer keep their hold at FF without it. Hold
# repair before the route padded these inputs on global routes, and the
# routed inputs kept up to 13 ps of hold in the sign-off's timer while setup
# missed by as much.
global_route -start_incremental
set trimmed {}
for {set round 0} {$round < 4} {incr round} {
  set removed_now 0
  foreach port [get_ports {p_valid p_data[*]}] {
    set path [lindex [find_timing_paths -path_delay max -from $port -group_path_count 1] 0]
    if {$path eq "" || [get_property $path slack] >= 0} continue
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
      set cell [get_cells -of_objects $pin]
      if {![regexp {^hold\d+$} [get_full_name $cell]]} continue
      set input [get_pins -of_objects $cell -filter "direction == input"]
      set delay [expr {[get_property $pin arrival_min_rise] - [get_property $input arrival_min_rise]}]
      if {[get_property $pin slack_min] - $delay < 2.0} continue
      lappend trimmed [get_full_name $cell]
      remove_buffers [list $cell]
      incr removed_now
      break
    }
  }
  if {!$removed_now} break
}
puts "particle port: [llength $trimmed] hold buffers taken out"

# Repair
# Small changes only: sizes, threshold voltages and buffers. Pins are not
# swapped, gates not copied and no buffer is taken out, so that the routed
# nets around a change stay as they are.
repair_design_with_test_ports -case_ports
set_cell_choice 1
repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
set_cell_choice
# Hold is repaired to 3 ps over, since the sign-off's own extraction read a
# scan path 0.3 ps short where the flow's read it met.
repair_timing -hold -hold_margin 3
repair_shift_hold 1 3
set_cell_choice 1
repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
set_cell_choice

# Legalize
# Cells that kept their master and place are locked, so that only new and
# resized cells move.
set locked {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
    continue
  }
  lassign [dict get $before $name] master location
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set removed [expr {[dict size $before] - ([llength [$block getInsts]] - $added)}]
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
    incr moved
  }
}

# Reroute
# Wires of nets whose pins changed or moved are destroyed, and the router
# draws them again from new guides. Repair also takes the wires off nets it
# tried and left as they were, so those count as rerouted too.
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    lappend touched $name
    continue
  }
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst_name [[$iterm getInst] getName]
      if {[dict exists $before $inst_name] && [lindex [dict get $before $inst_name] 1] ne [[$iterm getInst] getLocation]} {
        set changed 1
        break
      }
    }
  }
  if {!$changed} continue
  lappend touched $name
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set channel [open $reports/9_eco.changes.rpt w]
puts $channel "cells added $added, removed $removed, resized $resized, moved $moved; nets rerouted [llength $touched]; particle port hold buffers taken out [llength $trimmed]"
puts $channel [join $touched \n]
close $channel
puts "ECO: cells added $added, removed $removed, resized $resized, moved $moved; nets rerouted [llength $touched]"

route_globally -end_incremental
check_placement
check_supplies
check_constraints
detailed_route -output_drc $reports/9_eco.drc.rpt -verbose 1
check_routes $reports/9_eco.drc.rpt

write_db $build_dir/9_eco.odb

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/9_eco.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/9_eco.spef
}
# The reference pin stays the one picked on the route before the ECO, which
# moved a few cells only. The final stage picks it afresh.
report_routed 9_eco
