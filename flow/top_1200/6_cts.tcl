source $::env(FLOW_DIR)/common.tcl

load_stage 5_dpl 0 {SS FF}
set block [ord::get_db_block]
set db [ord::get_db]
keep_port_buffers

proc um {value} {
  return [expr {$value / 1000.0}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split clock gates
# A gate drives its registers with no buffer below it, so its clock comes
# ahead of theirs by its own delay alone, which must stay within 40 ps at SS.
# Each gate is split into groups of registers by place, each copy drives its
# group from the group's centre, and each copy gets its own copy of the cell
# that drives the enable. ICGx8DC stays within 40 ps up to about ten
# registers of the FIFO's interleaved entries, but its enable needs 117 ps of
# setup. Gates whose enable has
# less than 300 ps placed take the LVT ICGx4 in groups of eight instead,
# with 46 ps of setup and 29 to 36 ps of delay. The RVT ICGx5 needs 66 ps of
# setup and still came 42 ps ahead of five registers beside it.
proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}
set gate_group [setting GATE_GROUP 10]
set gate_master [$db findMaster [setting GATE_CELL ICGx8DC_ASAP7_75t_R]]
set tight_group [setting TIGHT_GATE_GROUP 8]
set tight_master [$db findMaster [setting TIGHT_GATE_CELL ICGx4_ASAP7_75t_L]]
set tight_enable [setting TIGHT_ENABLE 300.0]
estimate_parasitics -placement

# Halves along the longer side, in shares that keep every group full but one
proc bisect {insts count} {
  if {$count <= 1} {
    return [list $insts]
  }
  set xs [lmap inst $insts { lindex [centre $inst] 0 }]
  set ys [lmap inst $insts { lindex [centre $inst] 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -command [list apply {{axis a b} {
    expr {[lindex [centre $a] $axis] - [lindex [centre $b] $axis]}
  }} $axis] $insts]
  set first [expr {$count / 2}]
  set size [expr {int(round(double([llength $insts]) * $first / $count))}]
  return [concat [bisect [lrange $sorted 0 $size-1] $first] [bisect [lrange $sorted $size end] [expr {$count - $first}]]]
}

proc group_centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [centre $inst] cx cy
    incr x $cx
    incr y $cy
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc place_near {inst point} {
  lassign $point x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
}

set gates {}
set enable_slacks [dict create]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
    set enable [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "lib_pin_name == ENA"]
    dict set enable_slacks $inst [get_property $enable slack_max]
  }
}
set copies 0
set enable_copies 0
foreach gate $gates {
  set name [$gate getName]
  set base [regsub {\.u_icg$} $name {}]
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $gate && [$iterm isInputSignal]} {
      lappend sinks [$iterm getInst]
    }
  }
  set enable_slack [dict get $enable_slacks $gate]
  if {$enable_slack < $tight_enable} {
    set master $tight_master
    set group_size $tight_group
  } else {
    set master $gate_master
    set group_size $gate_group
  }
  puts [format "%-56s %4d registers, enable %6.1f ps placed: %s" $name [llength $sinks] $enable_slack [$master getName]]
  $gate swapMaster $master
  set count [expr {int(ceil(double([llength $sinks]) / $group_size))}]
  if {$count < 2} {
    if {[llength $sinks]} { place_near $gate [group_centre $sinks] }
    continue
  }

  # The enable's driver is copied only where it is plain logic.
  set enable [[$gate findITerm ENA] getNet]
  set driver NULL
  foreach iterm [$enable getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver ne "NULL" && ([[$driver getMaster] isSequential] || [$driver isDoNotTouch])} {
    set driver NULL
  }

  set groups [bisect $sinks $count]
  place_near $gate [group_centre [lindex $groups 0]]
  for {set index 1} {$index < $count} {incr index} {
    set group [lindex $groups $index]
    set copy [odb::dbInst_create $block $master "${base}_$index.u_icg"]
    set clock_net [odb::dbNet_create $block "${base}_$index.gated_clk"]
    [$copy findITerm CLK] connect [[$gate findITerm CLK] getNet]
    [$copy findITerm SE] connect [[$gate findITerm SE] getNet]
    [$copy findITerm GCLK] connect $clock_net
    foreach inst $group {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq $output} {
          $iterm disconnect
          $iterm connect $clock_net
        }
      }
    }
    set where [group_centre $group]
    place_near $copy $where
    incr copies

    if {$driver eq "NULL"} {
      [$copy findITerm ENA] connect $enable
      continue
    }
    set twin [odb::dbInst_create $block [$driver getMaster] "${base}_$index.u_enable"]
    set enable_net [odb::dbNet_create $block "${base}_$index.enable"]
    foreach iterm [$driver getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set pin [$twin findITerm [[$iterm getMTerm] getName]]
      if {[$iterm isOutputSignal]} {
        $pin connect $enable_net
      } else {
        $pin connect $net
      }
    }
    [$copy findITerm ENA] connect $enable_net
    place_near $twin $where
    incr enable_copies
  }
}
global_connect
detailed_placement
puts "[llength $gates] clock gates, $copies copies with $enable_copies enable copies"

# Trunk geometry
# From the clk pin at the top-left corner along the clock band to the spine,
# down the spine to its middle, then a balanced split: to a branch point
# midway between pairs 0 and 1 and one midway between pairs 2 and 3, and from
# each to a tap at the height of its pairs' clk pins. The mid station and the
# foot have branches of their own from the middle.
set lanes [lane_instances]
set spine_left 0
set spine_right [[$block getDieArea] xMax]
set lanes_top 0
foreach lane $lanes {
  set box [$lane getBBox]
  if {[$lane getOrient] eq "MY"} {
    set spine_left [expr {max($spine_left, [$box xMax])}]
  } else {
    set spine_right [expr {min($spine_right, [$box xMin])}]
  }
  set lanes_top [expr {max($lanes_top, [$box yMax])}]
}
set spine_x [expr {($spine_left + $spine_right) / 2}]
set band_y [expr {($lanes_top + [[$block getCoreArea] yMax]) / 2}]
set pin_box [[$block findBTerm clk] getBBox]
set root_x [expr {[$pin_box xMin] + 2000}]

for {set pair 0} {$pair < 4} {incr pair} {
  set box [[[$block findInst u_lane[expr {2 * $pair}]] findITerm clk] getBBox]
  set tap_y($pair) [expr {([$box yMin] + [$box yMax]) / 2}]
}
set lower_y [expr {($tap_y(0) + $tap_y(1)) / 2}]
set upper_y [expr {($tap_y(2) + $tap_y(3)) / 2}]
set middle_y [expr {($lower_y + $upper_y) / 2}]
foreach owner {u_foot u_station_mid} {
  lassign [[odb::dbStringProperty_find $block "guide $owner"] getValue] left low right high
  set centre_y($owner) [expr {($low + $high) / 2}]
}

# Trunk buffers
# LVT, as every clock buffer, fixed where they are put and kept out of repair.
# Their nets get double spacing at the least width, as in the 1.0 grade.
set trunk_cell BUFx16f_ASAP7_75t_L
create_ndr -name clock_trunk -spacing *2
set trunk_nets [list [[$block findBTerm clk] getNet]]

proc trunk_buffer {name x y args} {
  global trunk_cell trunk_nets block
  set inst [insert_buffer -buffer_cell $trunk_cell -buffer_name $name -net_name $name \
    -location [list [um $x] [um $y]] {*}$args]
  set inst [$block findInst [get_full_name $inst]]
  set ::trunk_cell_name($name) [$inst getName]
  set net [[$inst findITerm Y] getNet]
  lappend trunk_nets $net
  return $net
}

set net [trunk_buffer clk_root $root_x $band_y -net [[[$block findBTerm clk] getNet] getName]]
set net [trunk_buffer clk_band [expr {($root_x + $spine_x) / 2}] $band_y -net [$net getName]]
set net [trunk_buffer clk_spine $spine_x $band_y -net [$net getName]]
set net [trunk_buffer clk_descent $spine_x [expr {($band_y + $middle_y) / 2}] -net [$net getName]]
set net [trunk_buffer clk_middle $spine_x $middle_y -net [$net getName]]

# Sinks by owner
# Lanes, stations and lockup latches go to their pair's tap, clock gates with
# their owner's registers. Spare flops hang on the tap nearest to them, since
# the stations' spare groups stand far from the foot.
proc sink_owner {name y} {
  global tap_y centre_y
  if {[regexp {^u_lane(\d)} $name -> lane]} { return lanes[expr {$lane / 2}] }
  if {[regexp {^u_station_pair(\d)[._/]} $name -> pair]} { return pair$pair }
  if {[regexp {^scan_lockup_(\d+)$} $name -> chain]} { return pair[expr {$chain / 4}] }
  if {[regexp {^u_station_mid[._/]} $name]} { return mid }
  if {[string match spare_g* $name]} {
    set owner foot
    set nearest [expr {abs($y - $centre_y(u_foot))}]
    foreach {candidate place} [list mid $centre_y(u_station_mid) pair0 $tap_y(0) pair1 $tap_y(1) \
                                 pair2 $tap_y(2) pair3 $tap_y(3)] {
      if {abs($y - $place) < $nearest} {
        set owner $candidate
        set nearest [expr {abs($y - $place)}]
      }
    }
    return $owner
  }
  return foot
}
set sinks [dict create pair0 {} pair1 {} pair2 {} pair3 {} mid {} foot {}]
foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  dict lappend sinks [sink_owner [$inst getName] [lindex [centre $inst] 1]] $pin
}
dict for {owner pins} $sinks {
  puts "$owner: [llength $pins] clock pins"
}

proc pins_of {owners} {
  global sinks
  set pins {}
  foreach owner $owners {
    lappend pins {*}[dict get $sinks $owner]
  }
  return $pins
}
trunk_buffer clk_upper $spine_x $upper_y -load_pins [pins_of {lanes2 pair2 lanes3 pair3}]
trunk_buffer clk_lower $spine_x $lower_y -load_pins [pins_of {lanes0 pair0 lanes1 pair1}]

# Each tap drives its two lanes' clk pins straight, and the station through a
# branch buffer of its own, below which the tree is built and padded.
set taps {}
for {set pair 0} {$pair < 4} {incr pair} {
  trunk_buffer clk_tap$pair $spine_x $tap_y($pair) -load_pins [pins_of [list lanes$pair pair$pair]]
  lappend taps [trunk_buffer clk_station$pair $spine_x $tap_y($pair) -load_pins [pins_of pair$pair]]
}
trunk_buffer clk_side $spine_x $middle_y -load_pins [pins_of {mid foot}]
lappend taps [trunk_buffer clk_station_mid $spine_x $centre_y(u_station_mid) -load_pins [pins_of mid]]
lappend taps [trunk_buffer clk_foot $spine_x $centre_y(u_foot) -load_pins [pins_of foot]]

# insert_buffer -net leaves the loads on the named net and puts its new net
# ahead of the buffer, so the trunk's nets are taken from its buffers' pins
# once all of them stand.
set tap_names {}
foreach net $taps {
  lappend tap_names [$net getName]
}
set trunk_nets {}
foreach name [array names trunk_cell_name] {
  set inst [$block findInst $trunk_cell_name($name)]
  foreach pin {A Y} {
    set net [[$inst findITerm $pin] getNet]
    if {[$net getName] in $tap_names || $net in $trunk_nets} continue
    lappend trunk_nets $net
  }
}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "[llength $trunk_nets] trunk nets with the rule clock_trunk"
detailed_placement

# Leaf trees
# Under each tap and for reg_clk. The gates' own nets are left out, so that
# every gate drives its registers with no tree below it.
set leaf_nets $tap_names
lappend leaf_nets [[[$block findBTerm reg_clk] getNet] getName]
clock_tree_synthesis -clk_nets $leaf_nets -no_inverters -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Latencies for the padding come from global routes, as in the 1.0 grade.
global_route -allow_congestion
estimate_parasitics -global_routing

# Padding
# Top registers are delayed to the middle of the lane's registers, in steps:
# the two halves of the split by their lanes' clk pins, each branch below a
# tap until its latest leaf nears the lanes, then each earlier leaf. A leaf
# is the set of registers on one net. A gated leaf is padded ahead of its
# gate, so that the gate stays as close to its registers as it was built.
proc lane_insertion {} {
  set file [open $::env(LANE_LIB)]
  set text [read $file]
  close $file
  set pattern {_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([0-9.]+)}
  foreach bound {min max} {
    if {![regexp $bound$pattern $text -> value($bound)]} {
      error "no ${bound}_clock_tree_path in $::env(LANE_LIB)"
    }
  }
  return [expr {($value(min) + $value(max)) / 2}]
}

# One buffer between a branch's root and all its loads
proc pad_ahead {net cell} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
    }
  }
  insert_buffer -buffer_cell $cell -net [$net getName] -buffer_name clk_pad -net_name clk_pad \
    -location [list [um [$box xMin]] [um [$box yMin]]]
}

set leaves [dict create]
set owners [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
  set name [get_full_name $pin]
  if {[string match u_lane* $name]} continue
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set leaf [get_full_name [get_nets -of_objects $pin]]
  dict lappend leaves $leaf $pin
  dict set owners $leaf [sink_owner [$inst getName] [lindex [centre $inst] 1]]
}
set pad_cell BUFx4_ASAP7_75t_L
set tolerance 10.0

proc reroute_pads {} {
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}
global_route -start_incremental

for {set round 0} {$round < 10} {incr round} {
  set lower [late_latency [get_pins {u_lane0/clk u_lane1/clk u_lane2/clk u_lane3/clk}]]
  set upper [late_latency [get_pins {u_lane4/clk u_lane5/clk u_lane6/clk u_lane7/clk}]]
  if {abs($upper - $lower) <= $tolerance} break
  set half [expr {$upper < $lower ? "clk_upper" : "clk_lower"}]
  pad_ahead [[[$block findInst $trunk_cell_name($half)] findITerm Y] getNet] $trunk_cell
  reroute_pads
}
puts [format "lanes 0 to 3 clocked at %.1f ps, 4 to 7 at %.1f ps" $lower $upper]

set insertion [lane_insertion]
set target [expr {[late_latency [get_pins u_lane*/clk]] + $insertion}]
puts [format "lane registers at %.1f ps, %.1f ps inside the lanes" $target $insertion]

proc branch_latest {owner} {
  global leaves owners
  set latest 0.0
  dict for {leaf pins} $leaves {
    if {[dict get $owners $leaf] eq $owner} {
      set latest [expr {max($latest, [late_latency $pins])}]
    }
  }
  return $latest
}

set branches [list pair0 clk_station0 pair1 clk_station1 pair2 clk_station2 pair3 clk_station3 \
  mid clk_station_mid foot clk_foot]
for {set round 0} {$round < 20} {incr round} {
  set padded 0
  foreach {owner branch} $branches {
    if {$target - [branch_latest $owner] > $tolerance} {
      pad_ahead [[[$block findInst $trunk_cell_name($branch)] findITerm Y] getNet] $pad_cell
      incr padded
    }
  }
  if {!$padded} break
  reroute_pads
}

# The gate of a leaf, or none
proc leaf_gate {pin} {
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    if {[string match ICG* [get_property $cell ref_name]]} {
      return $cell
    }
  }
  return ""
}

# An ungated leaf's pad drives its registers with the cell of the leaf's
# buffer, which the tree builder sized for that load; a small pad there broke
# the slew limit at TT in the 1.0 grade.
proc leaf_pad_cell {pin} {
  global pad_cell
  set master $pad_cell
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set name [get_property [get_cells -of_objects $driver] ref_name]
    if {[string match BUF* $name]} {
      set master $name
    }
  }
  return $master
}

# Leaves are padded to the latest one, if that is later than the lanes'
# registers. A gated leaf comes a gate's delay after the ungated ones of its
# branch, and left there the particle port's registers stood 45 ps after the
# mean, against which its inputs are timed, and took 4 to 7 hold buffers a
# path. With every leaf within a few picoseconds of the latest, the mean and
# the port's registers coincide.
set latest 0.0
dict for {leaf pins} $leaves {
  set latest [expr {max($latest, [late_latency $pins])}]
}
set leaf_target [expr {max($target, $latest)}]
set leaf_tolerance 6.0
puts [format "leaves padded to %.1f ps" $leaf_target]

# The particle port's head and skid registers are padded to less, so that
# their clock at FF comes no later than the reference that the inputs' early
# edge is counted from. Without it the inputs' hold at FF held the spread of
# the clock between the two (42 ps: derates that reconvergence cannot take
# back, since the input's clock path is the reference's). The sign-off holds
# registers on port paths within 30 ps of the mean.
#
# The tile stage's registers are padded to more, because the stage, which
# starts at the head register, lost 12 to 14 ps from the tree to the route
# and ended 4 to 10 ps short, while the paths that start there, the stall
# back into the port and dispatch, kept 138 and 78 ps. Derates on the two
# branches below their common buffer take back about a third of the delay.
set port_advance [setting PORT_ADVANCE 24.0]
set tile_delay [setting TILE_DELAY 30.0]
proc leaf_target_of {leaf} {
  global leaves leaf_target port_advance tile_delay
  set name [get_full_name [lindex [dict get $leaves $leaf] 0]]
  if {[string match u_foot.u_particle_port.head_data* $name] || [string match u_foot.u_particle_port.skid_data* $name]} {
    return [expr {$leaf_target - $port_advance}]
  }
  if {[string match u_foot.u_tile_stage.* $name]} {
    return [expr {$leaf_target + $tile_delay}]
  }
  return $leaf_target
}
dict for {leaf pins} $leaves {
  if {[leaf_target_of $leaf] < $leaf_target} {
    puts [format "particle port leaf %s: %d registers at %.1f ps before padding" $leaf [llength $pins] [late_latency $pins]]
  }
}

for {set round 0} {$round < 20} {incr round} {
  set padded 0
  dict for {leaf pins} $leaves {
    if {[leaf_target_of $leaf] - [late_latency $pins] <= $leaf_tolerance} continue
    set gate [leaf_gate [lindex $pins 0]]
    if {$gate ne ""} {
      set box [[sta::sta_to_db_inst $gate] getBBox]
      insert_buffer -buffer_cell $pad_cell -load_pins [get_pins -of_objects $gate -filter "lib_pin_name == CLK"] \
        -buffer_name clk_pad -net_name clk_pad -location [list [um [$box xMin]] [um [$box yMin]]]
    } else {
      set box [[sta::sta_to_db_inst [get_cells -of_objects [lindex $pins 0]]] getBBox]
      insert_buffer -buffer_cell [leaf_pad_cell [lindex $pins 0]] -load_pins $pins -buffer_name clk_pad \
        -net_name clk_pad -location [list [um [$box xMin]] [um [$box yMin]]]
    }
    incr padded
  }
  if {!$padded} break
  reroute_pads
}

set pads 0
foreach inst [$block getInsts] {
  if {[string match clk_pad* [$inst getName]]} { incr pads }
}
set early 1e9
set late 0.0
dict for {leaf pins} $leaves {
  set latency [late_latency $pins]
  set early [expr {min($early, $latency)}]
  set late [expr {max($late, $latency)}]
}
puts [format "%d pad buffers; %d leaves from %.1f to %.1f ps" $pads [dict size $leaves] $early $late]
global_route -end_incremental
detailed_placement

# The trunk, the padding and the gates stay as built.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {([string match clk_* [$inst getName]] && [string match BUF* $master]) || [string match ICG* $master]} {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
  }
}
foreach net $trunk_nets {
  if {$net ni $taps} {
    set_dont_touch [get_nets [$net getName]]
  }
}

# Spare flops are kept like the other spares once the tree has its sinks.
foreach inst [$block getInsts] {
  if {[string match spare_g*_dff_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Repair with the tree in place
# Slew and load on placement estimates, as before the tree. Setup and hold
# then on global routes, which the padding and the port budgets' mean arrival
# were measured on. Placement estimates read the clock some 40 ps later and
# padded the particle port against a mean that the route did not keep.
estimate_parasitics -placement
repair_design_with_test_ports -case_ports -max_wire_length 100
detailed_placement
global_route -allow_congestion
estimate_parasitics -global_routing

# Port budgets count from the mean clock arrival once the tree stands.
read_constraints 1
add_port_hold_reference

global_route -start_incremental
set_cell_choice 1
repair_timing -setup
set_cell_choice
repair_timing -hold -hold_margin 0
repair_shift_hold 1
# Hold cells push their neighbours aside where the rows are full, so setup is
# repaired once more behind them.
set_cell_choice 1
repair_timing -setup
set_cell_choice
detailed_placement
global_route -end_incremental
check_placement
check_supplies
check_constraints

estimate_parasitics -global_routing
report_stage 6_cts
tee -file $reports/6_cts.clock_skew.rpt {report_clock_skew}
report_current_outputs $reports/6_cts.current_outputs.rpt

# Tree reports
# The gates, the particle port in both modes and the paths that the port's
# clock moves: the stall back into the port and the head's gate enables.
report_clock_gates $reports/6_cts.gates.rpt
file delete $reports/6_cts.particle_port.rpt
report_particle_port $reports/6_cts.particle_port.rpt func
read_shift_constraints 1
report_particle_port $reports/6_cts.particle_port.rpt shift
read_func_constraints 1
set out [open $reports/6_cts.stall.rpt w]
puts $out [report_group stall {u_foot.u_tile_stage.* u_foot.u_dispatch.*} {u_foot.u_particle_port.* u_foot.u_tile_stage.*}]
puts $out [report_group stall_in_port {u_foot.u_particle_port.*} {u_foot.u_particle_port.*}]
puts $out [report_group head_to_stage_1 {u_foot.u_particle_port.*} {u_foot.u_tile_stage.*}]
foreach gate [clock_gates] {
  if {![string match u_foot.u_particle_port.* [get_full_name $gate]]} continue
  set enable [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
  puts $out [format "%-58s enable setup %8.1f ps, hold %8.1f ps" [get_full_name $gate] \
    [get_property $enable slack_max] [get_property $enable slack_min]]
}
close $out

write_db $build_dir/6_cts.odb
write_def $build_dir/6_cts.def
