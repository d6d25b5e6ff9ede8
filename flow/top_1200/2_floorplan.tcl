source $::env(FLOW_DIR)/common.tcl

read_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design cdu
read_constraints
check_constraints

# Vt mix of the synthesized netlist
report_vt_mix

# Geometry
# All sizes in database units. The die is release 1.3's slot in the chip. Its
# width still follows from the lane and the spine, and the lanes grow in
# height only, so the pair pitch and the channels come from the lane's height.
set block [ord::get_db_block]
set lane_master [[ord::get_db] findMaster cdu_lane]
set lane_width [$lane_master getWidth]
set lane_height [$lane_master getHeight]
set slot_width 362286
set slot_height 359910
set site_width 54
set row_height 270
set edge 2160
set spine [expr {int(ceil(40000.0 / $site_width)) * $site_width}]
set band [expr {(10000 / $row_height) * $row_height}]
set die_width [expr {2 * $edge + 2 * $lane_width + $spine}]
set die_height $slot_height
set band_bottom [expr {$die_height - $edge - $band}]
set spine_left [expr {$edge + $lane_width}]
set spine_right [expr {$spine_left + $spine}]
if {$die_width != $slot_width} {
  error "lanes of [expr {$lane_width / 1000.0}] um and the spine make a die [expr {$die_width / 1000.0}] um wide, not the slot's [expr {$slot_width / 1000.0}] um"
}

# Pairs stand on a 2.16 um grid, the common multiple of the rows and the M4
# pitch, so that every lane's M4 pins land on the top's tracks. The pitch is
# the largest step on that grid that keeps the channel within 10 um and the
# top pair under the clock band.
set pair_grid 2160
set pitch_by_channel [expr {(($lane_height + 10000) / $pair_grid) * $pair_grid}]
set pitch_by_slot [expr {(($band_bottom - $edge - $lane_height) / 3 / $pair_grid) * $pair_grid}]
set pair_pitch [expr {min($pitch_by_channel, $pitch_by_slot)}]
set channel [expr {$pair_pitch - $lane_height}]
if {$channel < 0} {
  error "a lane of [expr {$lane_height / 1000.0}] um is too tall for four pairs under the clock band"
}
puts [format "lane %.3f x %.3f um from %s" [expr {$lane_width / 1000.0}] [expr {$lane_height / 1000.0}] $::env(LANE_LEF)]
puts [format "pair pitch %.3f um (channel limit %.3f, slot limit %.3f), channels %.3f um, lanes' top %.3f um" \
  [expr {$pair_pitch / 1000.0}] [expr {$pitch_by_channel / 1000.0}] [expr {$pitch_by_slot / 1000.0}] \
  [expr {$channel / 1000.0}] [expr {($edge + 3 * $pair_pitch + $lane_height) / 1000.0}]]

proc um {value} {
  return [expr {$value / 1000.0}]
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [um $die_width] [um $die_height]] \
  -core_area [list [um $edge] [um $edge] [um [expr {$die_width - $edge}]] [um [expr {$die_height - $edge}]]]
source $platform/openRoad/make_tracks.tcl

# Rows only in the spine and the clock band
# The channels between lanes are too short for taps, so they get no rows.
set site [[lindex [$block getRows] 0] getSite]
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
set spine_sites [expr {$spine / $site_width}]
set band_sites [expr {($die_width - 2 * $edge) / $site_width}]
for {set y $edge; set index 0} {$y < $band_bottom + $band} {incr y $row_height; incr index} {
  set orient [expr {$index % 2 ? "MX" : "R0"}]
  if {$y < $band_bottom} {
    odb::dbRow_create $block spine_$index $site $spine_left $y $orient HORIZONTAL $spine_sites $site_width
  } else {
    odb::dbRow_create $block band_$index $site $edge $y $orient HORIZONTAL $band_sites $site_width
  }
}

# Lanes
# Pair k: u_lane{2k} mirrored on the left, its port edge facing the spine, and
# u_lane{2k+1} on the right.
for {set pair 0} {$pair < 4} {incr pair} {
  set y [expr {$edge + $pair * $pair_pitch}]
  place_macro -macro_name u_lane[expr {2 * $pair}] -orientation MY \
    -location [list [um $edge] [um $y]]
  place_macro -macro_name u_lane[expr {2 * $pair + 1}] -orientation R0 \
    -location [list [um $spine_right] [um $y]]
}
foreach lane [lane_instances] {
  $lane setPlacementStatus FIRM
}
check_macros

# Port heights of each pair, from the lanes' signal pins
proc pin_span {inst} {
  set low {}
  set high {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    if {$low eq "" || [$box yMin] < $low} { set low [$box yMin] }
    if {$high eq "" || [$box yMax] > $high} { set high [$box yMax] }
  }
  return [list $low $high]
}

# Placement guides of the foot and the stations
# Fences did harm here: the placer takes each region apart, HPWL doubled and
# cells outside them landed on the lanes. Instead, the global placement moves
# each owner's registers, found by name, into its box and places the rest
# around them (4_gpl). The boxes are kept as properties of the block.
set guides [dict create \
  u_foot [list $edge [expr {$edge + 100000}]] \
  u_station_mid [list [expr {($edge + $band_bottom) / 2 - 15000}] [expr {($edge + $band_bottom) / 2 + 15000}]]]
for {set pair 0} {$pair < 4} {incr pair} {
  lassign [pin_span [$block findInst u_lane[expr {2 * $pair}]]] low_left high_left
  lassign [pin_span [$block findInst u_lane[expr {2 * $pair + 1}]]] low_right high_right
  dict set guides u_station_pair$pair [list [expr {min($low_left, $low_right)}] [expr {max($high_left, $high_right)}]]
}

dict for {owner span} $guides {
  set registers 0
  foreach inst [$block getInsts] {
    if {[regexp "^$owner\[./\]" [$inst getName]] && [[$inst getMaster] isSequential]} {
      incr registers
    }
  }
  if {$registers == 0} {
    error "no registers found under $owner"
  }
  lassign $span low high
  set low [expr {$edge + (($low - $edge) / $row_height) * $row_height}]
  set high [expr {$edge + (($high - $edge + $row_height - 1) / $row_height) * $row_height}]
  odb::dbStringProperty_create $block "guide $owner" "$spine_left $low $spine_right $high"
  puts [format "%-16s %4d registers, y %.2f to %.2f um" $owner $registers [um $low] [um $high]]
}

# Ports
# Every port but clk sits on the bottom edge within the spine, on M5 and M7 on
# every other track. Left to right: the particle port with each coordinate's old
# and new bits side by side, resets and test, the register port, and the current
# port, so that each group enters under the foot logic that takes it.
set order {p_valid p_ready}
for {set axis 0} {$axis < 3} {incr axis} {
  for {set bit 0} {$bit < 24} {incr bit} {
    lappend order "p_data\[[expr {24 * $axis + $bit}]\]" "p_data\[[expr {72 + 24 * $axis + $bit}]\]"
  }
}
for {set bit 144} {$bit < 160} {incr bit} {
  lappend order "p_data\[$bit\]"
}
lappend order rst_n test_mode scan_en
for {set chain 0} {$chain < 16} {incr chain} {
  lappend order "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend order reg_clk reg_rst_n reg_req reg_write reg_ack
for {set bit 0} {$bit < 8} {incr bit} {
  lappend order "reg_addr\[$bit\]"
}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend order "reg_wdata\[$bit\]" "reg_rdata\[$bit\]"
}
lappend order "scan_in\[16\]" "scan_out\[16\]" c_ready c_valid
for {set bit 0} {$bit < 160} {incr bit} {
  lappend order "c_data\[$bit\]"
}

set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ne "clk"} {
    lappend ports [$bterm getName]
  }
}
set unplanned {}
foreach port $ports {
  if {$port ni $order} { lappend unplanned $port }
}
set missing {}
foreach port $order {
  if {$port ni $ports} { lappend missing $port }
}
if {[llength $unplanned] || [llength $missing]} {
  error "pin order: not in the design: $missing; not in the order: $unplanned"
}

set tech [ord::get_db_tech]
set slots {}
foreach layer {M5 M7} {
  set tracks [[$block findTrackGrid [$tech findLayer $layer]] getGridX]
  set index 0
  foreach x $tracks {
    if {$x < $spine_left + 500 || $x > $spine_right - 500} continue
    if {$index % 2 == 0} {
      lappend slots [list $x $layer]
    }
    incr index
  }
}
set slots [lsort -integer -index 0 $slots]
set slot_count [llength $slots]
set port_count [llength $order]
if {$port_count > $slot_count} {
  error "$port_count ports for $slot_count places in the spine"
}
for {set index 0} {$index < $port_count} {incr index} {
  lassign [lindex $slots [expr {($index * $slot_count + $slot_count / 2) / $port_count}]] x layer
  place_pin -pin_name [lindex $order $index] -layer $layer -location [list [um $x] 0] -force_to_die_boundary
}

set m7_tracks [[$block findTrackGrid [$tech findLayer M7]] getGridX]
foreach x $m7_tracks {
  if {$x >= $edge + 1000} break
}
place_pin -pin_name clk -layer M7 -location [list [um $x] [um $die_height]] -force_to_die_boundary

puts [format "die %.3f x %.3f um, spine %.3f um, channels %.3f um, band %.3f um" \
  [um $die_width] [um $die_height] [um $spine] [um $channel] [um $band]]
foreach lane [lane_instances] {
  set box [$lane getBBox]
  puts [format "%-8s %-3s at %.3f %.3f" [$lane getName] [$lane getOrient] [um [$box xMin]] [um [$box yMin]]]
}
set first [lindex $slots [expr {($slot_count / 2) / $port_count}] 0]
set last [lindex $slots [expr {(($port_count - 1) * $slot_count + $slot_count / 2) / $port_count}] 0]
puts [format "%d bottom pins from x %.3f to %.3f um" $port_count [um $first] [um $last]]

# The chip slot keeps release 1.3's pins.
compare_pins $::env(PIN_REFERENCE)

write_db $build_dir/2_floorplan.odb
