source $::env(FLOW_DIR)/common.tcl

load_stage 5_dpl 0 {SS FF}
set block [ord::get_db_block]
keep_port_buffers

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

proc um {value} {
  return [expr {$value / 1000.0}]
}

# Trunk buffers
# LVT, as every clock buffer. Each is fixed where it is put and kept out of
# repair, and its net gets double spacing. The kit's width tables allow no
# wire of twice the least width, and the router draws such a rule at the least
# width without its spacing. The next allowed width, five times the least, left
# a violation that 64 rounds of detailed routing did not clear and made the
# trunk slower, so the trunk keeps the least width.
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

# A buffer every 90 um or so along the band and down the spine
set net [trunk_buffer clk_root $root_x $band_y -net [[[$block findBTerm clk] getNet] getName]]
set net [trunk_buffer clk_band [expr {($root_x + $spine_x) / 2}] $band_y -net [$net getName]]
set net [trunk_buffer clk_spine $spine_x $band_y -net [$net getName]]
set net [trunk_buffer clk_descent $spine_x [expr {($band_y + $middle_y) / 2}] -net [$net getName]]
set net [trunk_buffer clk_middle $spine_x $middle_y -net [$net getName]]

# Sinks by owner
# Lanes, stations and lockup latches go to their pair's tap; clock gates go
# with the registers of their owner.
proc sink_owner {name} {
  if {[regexp {^u_lane(\d)} $name -> lane]} { return lanes[expr {$lane / 2}] }
  if {[regexp {^u_station_pair(\d)[./]} $name -> pair]} { return pair$pair }
  if {[regexp {^scan_lockup_(\d+)$} $name -> chain]} { return pair[expr {$chain / 4}] }
  if {[regexp {^u_station_mid[./]} $name]} { return mid }
  return foot
}
set sinks [dict create]
foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
  set name [get_full_name $pin]
  dict lappend sinks [sink_owner [file dirname $name]] $pin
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
# The mid station and the foot leave the middle through a buffer of their own,
# so that the middle drives the two halves alike. Hung on the trunk wire, the
# foot's branch below the lower half made that half 20 ps slower once routed.
trunk_buffer clk_side $spine_x $middle_y -load_pins [pins_of {mid foot}]
lappend taps [trunk_buffer clk_station_mid $spine_x $centre_y(u_station_mid) -load_pins [pins_of mid]]
lappend taps [trunk_buffer clk_foot $spine_x $centre_y(u_foot) -load_pins [pins_of foot]]

# The taps' nets are built by the tree builder; the nets above them are ours.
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
# Under each tap, under every clock gate, and for reg_clk. Each net listed is
# built apart, so a gate's registers get a tree only if its output is named.
set leaf_nets {}
foreach net $taps {
  lappend leaf_nets [$net getName]
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend leaf_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend leaf_nets [[[$block findBTerm reg_clk] getNet] getName]
clock_tree_synthesis -clk_nets $leaf_nets -no_inverters -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Latencies for the padding come from global routes. Placement estimates read
# the trunk some 90 ps slower than extraction, and the short branches below the
# taps far less so, which left the top's registers 40 ps late on the lanes'.
global_route -allow_congestion
estimate_parasitics -global_routing

# Padding
# Top registers are delayed to the lanes' registers, whose clock runs 150 to
# 210 ps inside the lane. The lane's view gives its earliest and latest
# register after the pin, at a sharp edge, and we aim at their middle. Clock
# gates make the leaves of one branch differ, so the padding is done in steps:
# the two halves of the split are evened by their lanes' clk pins, each branch
# below a tap gets buffers until its latest leaf nears the lanes, and each
# earlier leaf gets buffers ahead of its registers. A leaf is the set of
# registers on one net.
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

proc late_latency {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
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
  set leaf [get_full_name [get_nets -of_objects $pin]]
  dict lappend leaves $leaf $pin
  dict set owners $leaf [sink_owner [file dirname $name]]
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
# A leaf's pad drives its registers with the cell of the leaf's buffer, which
# the tree builder sized for that load. A small pad cell there drove 40 and
# more clock pins and broke the slew limit at TT. Padded ahead of the leaf's
# buffer instead, a leaf that shares its buffer's input with other branches
# delays them too.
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

for {set round 0} {$round < 20} {incr round} {
  set padded 0
  dict for {leaf pins} $leaves {
    if {$target - [late_latency $pins] > $tolerance} {
      set box [[$block findInst [get_full_name [get_cells -of_objects [lindex $pins 0]]]] getBBox]
      set cell [leaf_pad_cell [lindex $pins 0]]
      insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name clk_pad -net_name clk_pad \
        -location [list [um [$box xMin]] [um [$box yMin]]]
      incr padded
    }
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

# The trunk and its padding stay as built.
foreach inst [$block getInsts] {
  if {[string match clk_* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus FIRM
    set_dont_touch [get_cells [$inst getName]]
  }
}
foreach net $trunk_nets {
  if {$net ni $taps} {
    set_dont_touch [get_nets [$net getName]]
  }
}

# Port budgets count from the mean clock arrival once the tree stands, so the
# constraints are read again.
read_constraints 1

# Repair with the tree in place
estimate_parasitics -placement
repair_design_with_test_ports -case_ports -max_wire_length 100
repair_timing -setup
repair_timing -hold -hold_margin 10
repair_shift_hold 1
# Hold cells push their neighbours aside where the rows are full, so setup is
# repaired once more behind them.
repair_timing -setup
detailed_placement
check_placement
check_supplies
check_constraints

estimate_parasitics -placement
report_stage 6_cts
tee -file $reports/6_cts.clock_skew.rpt {report_clock_skew}

write_db $build_dir/6_cts.odb
write_def $build_dir/6_cts.def
