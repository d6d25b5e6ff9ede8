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

# Hold margins
# Hold is repaired to 6 ps over in func and 3 ps in shift. The router's own
# extraction reads about a tenth more capacitance than the sign-off's, which
# makes its short paths slower, and at 3 ps the sign-off read the top's hold
# at +3.0 ps. The particle inputs keep 3 ps: their hold buffers stand on
# their setup paths, and 6 ps there took 12 ps of setup from p_data[156].
set particle_inputs [get_ports {p_valid p_data[*]}]
proc repair_hold_margins {} {
  global particle_inputs
  repair_timing -hold -hold_margin 3
  repair_shift_hold 1 3
  set_false_path -hold -from $particle_inputs
  repair_timing -hold -hold_margin 6
  unset_path_exceptions -hold -from $particle_inputs
}

# Repair
# Small changes only: sizes, threshold voltages and buffers. Pins are not
# swapped, gates not copied and no buffer is taken out, so that the routed
# nets around a change stay as they are.
repair_design_with_test_ports -case_ports
set_cell_choice 1
repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
set_cell_choice
repair_hold_margins
set_cell_choice 1
repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
set_cell_choice

# Useful skew
# The tile stage and the drop count behind it ended 2 to 5 ps short in the
# router's own extraction, which reads about a tenth more capacitance on
# their nets than the sign-off's. Their leaves are clocked later by giving
# the buffers ahead of them the RVT flavour of the same cell, about 7 ps
# each at SS: footprint, pins and wires stay as routed. A new buffer found no
# room near the gates in the foot's full rows, landed 15 um away and cost
# 100 ps. Leaves are taken until their registers reach the margin.
set skew_margin 12.0

# Registers on a clock net, through clock gates and buffers
proc clocked_registers {net} {
  set registers {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      lappend registers {*}[clocked_registers [get_nets -of_objects [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"]]]
    } elseif {[string match BUF* $master]} {
      lappend registers {*}[clocked_registers [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
    } elseif {[llength [get_pins -quiet -of_objects $cell -filter "lib_pin_name == QN"]]} {
      lappend registers $cell
    }
  }
  return $registers
}

# Worst setup slack into the registers, and out of them to any end but their
# own, which move with them
proc register_slacks {registers} {
  set in 1e9
  set own [dict create]
  foreach cell $registers {
    set in [expr {min($in, [get_property [get_pins -of_objects $cell -filter "lib_pin_name == D"] slack_max])}]
    dict set own [get_full_name $cell] 1
  }
  set out 1e9
  if {![llength $registers]} {
    return [list $in $out]
  }
  set starts [get_pins -of_objects $registers -filter "lib_pin_name == QN"]
  foreach path [find_timing_paths -from $starts -path_delay max -group_path_count 2000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    if {![get_property $end is_port] && [dict exists $own [get_full_name [get_cells -of_objects $end]]]} continue
    set out [expr {min($out, [get_property $path slack])}]
  }
  return [list $in $out]
}

# Pad and leaf buffers ahead of a clock pin, nearest first
proc pads_ahead {pin} {
  set pads {}
  set net [get_nets -of_objects $pin]
  while {[llength $pads] < 6} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} break
    set cell [get_cells -of_objects $driver]
    if {![string match clk_pad* [get_full_name $cell]] && ![string match clkbuf_leaf_* [get_full_name $cell]]} break
    lappend pads $cell
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  return $pads
}

proc swap_pad {cell master} {
  set inst [sta::sta_to_db_inst $cell]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell $cell $master
  $inst setDoNotTouch $kept
}

# A pad is swapped if the worse of the two, the setup slack into the
# registers behind it and out of them, grows. Leaves are taken again until
# none gains, since the drop count's delay frees the tile's.
set leaves {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {[string match u_foot.u_registers.dropped* [get_full_name $pin]]} {
    lappend leaves [get_full_name [get_nets -of_objects $pin]]
  }
}
foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" u_foot.u_tile_stage.u_stage_gate*] {
  lappend leaves [get_full_name [get_nets -of_objects [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]]]
}
set leaves [lsort -unique $leaves]
set swapped {}
for {set pass 0} {$pass < 4} {incr pass} {
  set gained 0
  foreach leaf $leaves {
    lassign [register_slacks [clocked_registers [get_nets $leaf]]] in out
    if {$in >= $skew_margin} continue
    set load_pin [lindex [get_pins -of_objects [get_nets $leaf] -filter "direction == input"] 0]
    foreach pad [pads_ahead $load_pin] {
      set master [get_property $pad ref_name]
      if {![regexp {_L$} $master]} continue
      set behind [clocked_registers [get_nets -of_objects [get_pins -of_objects $pad -filter "direction == output"]]]
      lassign [register_slacks $behind] was_in was_out
      swap_pad $pad [regsub {_L$} $master _R]
      lassign [register_slacks $behind] now_in now_out
      if {min($now_in, $now_out) <= min($was_in, $was_out)} {
        swap_pad $pad $master
        lappend swapped [format "pass %d, %s ahead of %s (%d registers) kept: in %.1f, out %.1f ps; as RVT %.1f, %.1f ps" \
          $pass [get_full_name $pad] $leaf [llength $behind] $was_in $was_out $now_in $now_out]
        break
      }
      lappend swapped [format "pass %d, %s ahead of %s (%d registers): in %.1f to %.1f ps, out %.1f to %.1f ps" \
        $pass [get_full_name $pad] $leaf [llength $behind] $was_in $now_in $was_out $now_out]
      incr gained
      lassign [register_slacks [clocked_registers [get_nets $leaf]]] in out
      if {$in >= $skew_margin} break
    }
  }
  if {!$gained} break
}
foreach leaf $leaves {
  lassign [register_slacks [clocked_registers [get_nets $leaf]]] in out
  lappend swapped [format "%s: in %.1f ps, out %.1f ps" $leaf $in $out]
}
puts "useful skew: [llength [lsearch -all -inline -regexp $swapped {^pass [0-9]+, \S+ ahead of \S+ \([0-9]+ registers\): }]] buffers made RVT"
foreach line $swapped { puts "  $line" }

# The later clocks take hold from the paths into the delayed registers.
repair_hold_margins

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
