source [file join [file dirname [info script]] common.tcl]
source $flow_dir/floorplan_settings.tcl

read_physical_views
read_timing_views SS
read_verilog $build_dir/1_synth.v
link_design $level
read_constraints
check_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set banks [sram_instances]
if {[llength $banks] != 9} { fail "found [llength $banks] $sram_master instances, not nine" }

# One tie cell for each bank's write mask. The netlist ties all 576 mask
# pins to one cell, whose net would cross the whole row of banks.
set tie_master [$db findMaster TIEHIx1_ASAP7_75t_R]
set old_ties {}
foreach bank $banks index {0 1 2 3 4 5 6 7 8} {
  set mask_net [odb::dbNet_create $block mask_high_$index]
  set tie [odb::dbInst_create $block $tie_master mask_tie_$index]
  [$tie findITerm H] connect $mask_net
  foreach iterm [$bank getITerms] {
    if {![string match wmask_in* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} { fail "[$bank getName]/[[$iterm getMTerm] getName] is open" }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && ![string match TIEHI* [[[$driver getInst] getMaster] getName]]} {
        fail "write mask of [$bank getName] is not tied high"
      }
      if {[$driver isOutputSignal]} { dict set old_ties [$driver getInst] 1 }
    }
    $iterm disconnect
    $iterm connect $mask_net
  }
}
foreach tie [dict keys $old_ties] {
  set net [[$tie findITerm H] getNet]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

# Size of the lane
proc master_area {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regsub {^DFFHQNx(\d)_} [$master getName] {SDFHx\1_} scan_name]} {
    set scan_growth [expr {$scan_growth + [master_area [$db findMaster $scan_name]] - [master_area $master]}]
  }
}

set driven_inputs 0
foreach bank $banks {
  foreach iterm [$bank getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && ![string match wmask_in* $pin] && ![string match *clk $pin]} {
      incr driven_inputs
    }
  }
}
set hold_area [expr {$driven_inputs * $hold_buffers_per_input \
                     * [master_area [$db findMaster BUFx2_ASAP7_75t_R]]}]

# Taps take one cell a tap distance along each row.
set tap_area [master_area [$db findMaster $tap_cell]]
set cell_share [expr {$target_utilization - $tap_area / ($row_height * $tap_distance)}]
set fixed_area [expr {$cell_area + $scan_growth + $hold_area + $macro_area}]
set core_area [expr {$fixed_area / $cell_share}]

# The width is the slot's, and the height grows in whole steps up to the
# largest lane that the slot holds.
set largest_core_height [expr {$largest_die_height - 2 * $margin_y}]
set largest_budget [expr {$core_width * $largest_core_height * $cell_share - $macro_area}]
set needed_height [expr {$core_area / $core_width}]
if {$needed_height > $largest_core_height + 0.001} {
  fail [format "%.0f %% needs a core %.3f um tall (%.0f um2), over the largest the slot allows, %.3f um; the\
    netlist counts %.0f um2 of cells with scan growth and hold allowance against a budget of %.0f um2" \
    [expr {100 * $target_utilization}] $needed_height $core_area $largest_core_height \
    [expr {$fixed_area - $macro_area}] $largest_budget]
}
set core_height [expr {round($needed_height / $height_step) * $height_step}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Banks in one row along the top edge, pins facing west into their channels.
# Mirrored about x, a bank has its clock pins (25 fF each) at the bottom,
# next to the logic, and its read data, whose loads are light, at the top.
set sram_master_object [$db findMaster $sram_master]
set sram_width [ord::dbu_to_microns [$sram_master_object getWidth]]
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]

# A left edge on the M5 pitch gives each bank the same place among the M5
# straps, and the bottom edge is set so that every pin lies on an M4 track.
set m5_step [ord::microns_to_dbu $m5_pitch]
set m4_step [ord::microns_to_dbu $m4_pitch]
set first_pin [$sram_master_object findMTerm {rdata_out[0]}]
set pin_offset [expr {([[$first_pin getBBox] yMin] + [[$first_pin getBBox] yMax]) / 2}]
if {$bank_orient eq "MX"} { set pin_offset [expr {[$sram_master_object getHeight] - $pin_offset}] }
set sram_top [expr {[ord::microns_to_dbu $core_top] - [$sram_master_object getHeight]}]
set track_y [expr {(($sram_top + $pin_offset - [ord::microns_to_dbu $m4_offset]) / $m4_step) * $m4_step}]
set sram_y [expr {$track_y + [ord::microns_to_dbu $m4_offset] - $pin_offset}]
set east_x [expr {([ord::microns_to_dbu [expr {$core_right - $sram_width}]] / $m5_step) * $m5_step}]
set bank_pitch [ord::microns_to_dbu [expr {$sram_width + $channel_width}]]
set channel [ord::microns_to_dbu $channel_width]
set below [ord::microns_to_dbu $halo_below]
set site [ord::microns_to_dbu $site_width]
set core_left [ord::microns_to_dbu $margin_x]
set m5_layer [[ord::get_db_tech] findLayer M5]
set sram_places {}
foreach bank [lreverse $banks] slot {0 1 2 3 4 5 6 7 8} {
  set x [expr {$east_x - $slot * $bank_pitch}]
  $bank setOrient $bank_orient
  $bank setLocation $x $sram_y
  $bank setPlacementStatus FIRM
  # Halos are kept symmetric, as odb orders the sides of a halo box.
  odb::dbBox_create $bank $channel $below $channel $below
  # The channel's blockage starts on a site edge, clear of the row ends.
  set channel_left [expr {$core_left + (($x - $channel - $core_left + $site - 1) / $site) * $site}]
  odb::dbBlockage_create $block $channel_left [expr {$sram_y - $below}] $x [ord::microns_to_dbu $core_top]
  # M5 stays off the pins' own track. A V4 dropped onto a pin from there gets
  # an M4 landing that reaches the bank's supply stripes 24 nm further in.
  odb::dbObstruction_create $block $m5_layer [expr {$x - 10}] $sram_y [expr {$x + 40}] \
    [expr {$sram_y + [$sram_master_object getHeight]}]
  lappend sram_places [list [$bank getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $sram_y]]
}
check_macros

cut_rows -halo_width_x $channel_width -halo_width_y $halo_below -row_min_width $row_min_width
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $channel_width -halo_width_y $halo_below -row_min_width $row_min_width

# No short row may stay beside a macro, since it would get no tap.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[ord::dbu_to_microns [$box dx]] < $row_min_width} { fail "row [$row getName] is under $row_min_width um" }
}

# Ports on the west edge, particles below the clock and currents above it
proc bus {pattern} {
  lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    $bterm getName
  }]
}

set lower [concat [bus {part_data\[*}] part_valid part_credit rst_n test_mode scan_en [bus {scan_in\[*}]]
set upper [concat [bus {scan_out\[*}] lane_ready cur_credit cur_valid [bus {cur_data\[*}]]
set placed [concat $lower clk $upper]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {$name ni $placed} { fail "port $name has no place in the pin order" }
}
foreach name $placed {
  if {[$block findBTerm $name] eq "NULL"} { fail "port $name is not in the netlist" }
}

proc track {y} {
  global m4_pitch m4_offset
  expr {round(($y - $m4_offset) / $m4_pitch) * $m4_pitch + $m4_offset}
}

proc spread {names low high} {
  global pin_size
  set step [expr {($high - $low) / max(1, [llength $names] - 1)}]
  set index 0
  foreach name $names {
    place_pin -pin_name $name -layer M4 -pin_size $pin_size \
      -location [list [expr {[lindex $pin_size 0] / 2}] [track [expr {$low + $index * $step}]]]
    incr index
  }
}

set middle [track [expr {$die_height / 2}]]
spread $lower $pin_end_gap [expr {$middle - $pin_clock_gap}]
place_pin -pin_name clk -layer M4 -pin_size $pin_size -location [list [expr {[lindex $pin_size 0] / 2}] $middle]
spread $upper [expr {$middle + $pin_clock_gap}] [expr {$die_height - $pin_end_gap}]

connect_supplies

# Record
set report [open $build_dir/2_floorplan.rpt w]
puts $report "die [format %.3f $die_width] x [format %.3f $die_height] um"
puts $report "core [format %.3f $core_width] x [format %.3f $core_height] um at $margin_x $margin_y"
puts $report [format "areas: cells %.1f, scan growth %.1f, hold allowance %.1f (%d inputs), macros %.1f um2" \
  $cell_area $scan_growth $hold_area $driven_inputs $macro_area]
set now [utilization]
set planned [expr {$now + 100 * ($scan_growth + $hold_area) / ($core_width * $core_height)}]
puts $report [format "utilization %.1f %% now, %.1f %% with scan flops and hold buffers" $now $planned]
puts $report [format "budget of the largest outline (%.3f x %.3f um core): %.1f um2 of cells with scan growth and hold allowance, %.1f um2 counted here" \
  $core_width $largest_core_height $largest_budget [expr {$fixed_area - $macro_area}]]
foreach place $sram_places {
  puts $report [format "%s at %.3f %.3f $bank_orient" {*}$place]
}
puts $report "channels $channel_width um, halo below $halo_below um"
puts $report "clock pin at $middle um"
close $report
puts [read [open $build_dir/2_floorplan.rpt]]

save_stage 2_floorplan
