# Shared by the stage scripts of the top

set platform $::env(PLATFORM_DIR)
set build_dir $::env(BUILD_DIR)
set reports $build_dir/reports
file mkdir $reports
set_thread_count $::env(THREADS)

# One corner, or several as named corners: SS for setup, FF for hold.
proc read_libraries {{corners SS}} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $::env(LANE_LEF)

  set lane_views [dict create SS $::env(LANE_LIB) FF $::env(LANE_LIB_FF)]
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt {RVT LVT SLVT} {
      foreach group {AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz
                     SEQ_%_nldm_220123.lib SIMPLE_%_nldm_211120.lib.gz} {
        read_liberty {*}$option $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}_$corner] $group]
      }
    }
    read_liberty {*}$option [dict get $lane_views $corner]
  }
}

# DFFHQx4 has no scan twin. SLVT is left to repair, within the project's
# share of a quarter of the cells.
proc set_cell_choice {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DLL* DFFHQx4*}
}

proc set_wire_values {} {
  global platform
  source $platform/setRC.tcl
  # The platform leaves M8 and M9 without resistance, which stops drop analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_wire_rc -clock -layer M5
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
}

# Every object that the SDC names must exist. The getters are wrapped while the
# file is read, so that an empty match stops the stage instead of warning.
proc read_constraints {{tree_built 0} {mode func}} {
  set ::SIGNOFF_MODE $mode
  set ::clock_tree_built $tree_built
  foreach getter {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $getter sdc_$getter
    proc $getter {args} [string map [list GETTER $getter] {
      set found [sdc_GETTER {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        error "SDC: GETTER $args matches nothing"
      }
      return $found
    }]
  }
  set status [catch {read_sdc $::env(SDC_FILE)} message]
  foreach getter {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $getter {}
    rename sdc_$getter $getter
  }
  if {$status} {
    error "reading $::env(SDC_FILE): $message"
  }
}

# Each switching port keeps the buffer that buffer_ports gave it: the port's
# net and that buffer are left out of repair, which would take the buffer out
# or hang hold cells beside it. The marks are kept in the database.
proc keep_port_buffers {} {
  set kept 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk reg_clk}} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set inst [[lindex $iterms 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    $inst setDoNotTouch 1
    $net setDoNotTouch 1
    incr kept
  }
  puts "$kept port buffers kept"
}

# scan_en and test_mode are held by case analysis, under which repair sees no
# slew on their nets, so their trees are repaired with it lifted.
proc repair_design_with_test_ports {args} {
  set test_ports [get_ports {scan_en test_mode}]
  unset_case_analysis $test_ports
  repair_design {*}$args
  set_case_analysis 0 $test_ports
}

# Hold in scan shift
# Shift times both resets as inputs into their synchronizers, where func has
# no hold check, so hold is repaired once more under shift's constraints.
# Reading adds to what is there, so the resets' exceptions of func go first,
# and their input delays of shift before func's constraints are read back.
proc repair_shift_hold {tree_built} {
  set resets {rst_n clk reg_rst_n reg_clk}
  foreach {port clock} $resets {
    unset_path_exceptions -from [get_ports $port]
  }
  read_constraints $tree_built shift
  repair_timing -hold -hold_margin 10
  foreach {port clock} $resets {
    unset_input_delay -clock $clock [get_ports $port]
  }
  read_constraints $tree_built
}

# check_setup also lists endpoints whose only bound is a set_max_delay from an
# unclocked port, such as the reset synchronizers. Those that report_checks does
# time are taken off the list; the rest stop the stage.
proc check_constraints {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set text [sta::redirect_string_end]
  set listed [regexp {There (?:are|is) (\d+) unconstrained endpoint} $text]
  set unconstrained {}
  foreach line [split $text \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set endpoint [expr {[string first / $name] >= 0 ? [get_pins $name] : [get_ports $name]}]
    sta::redirect_string_begin
    report_checks -path_delay max -to $endpoint -format end
    set timed [sta::redirect_string_end]
    if {![regexp {(MET|VIOLATED)} $timed]} {
      lappend unconstrained $name
    }
  }
  if {$listed && [llength $unconstrained] == 0 && ![regexp {\n\s+\S} $text]} {
    error "check_setup listed unconstrained endpoints without naming them"
  }
  if {[llength $unconstrained]} {
    puts [join [lrange $unconstrained 0 19] \n]
    error "[llength $unconstrained] unconstrained endpoints"
  }
}

# A global route passes when no gcell edge is short of tracks. Overflow against
# the capacity kept back for detailed routing is only reported.
proc route_globally {args} {
  tee -quiet -variable text [list global_route {*}$args]
  puts $text
  set short 0
  foreach {- count} [regexp -all -inline {(\d+) edges short of tracks} $text] {
    set short $count
  }
  set lacking [regexp {GRT-9010\][^\n]*} $text line]
  if {$short > 0 || ($lacking && ![string match "*all have free tracks*" $line])} {
    error "global route left gcell edges short of tracks"
  }
}

proc lane_instances {} {
  set lanes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend lanes $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $lanes]
}

# Lanes inside the core, on the site grid, apart, and with their M4 pins on the
# top's M4 tracks
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set m4_grid [$block findTrackGrid [[$block getTech] findLayer M4]]
  set m4_tracks [$m4_grid getGridY]
  set m4_first [lindex $m4_tracks 0]
  set m4_pitch [expr {[lindex $m4_tracks 1] - $m4_first}]
  set lanes [lane_instances]
  if {[llength $lanes] != 8} {
    error "expected 8 lanes, found [llength $lanes]"
  }
  set faults {}
  foreach lane $lanes {
    set name [$lane getName]
    set box [$lane getBBox]
    if {[$lane getPlacementStatus] ni {FIRM LOCKED}} {
      lappend faults "$name is not fixed ([$lane getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
      lappend faults "$name at ([$box xMin] [$box yMin]) is off the site grid"
    }
    foreach other $lanes {
      if {[$other getName] <= $name} continue
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
          [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
    set transform [$lane getTransform]
    foreach mterm [[$lane getMaster] getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[[$shape getTechLayer] getName] ne "M4"} continue
          set rect [odb::Rect]
          $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
          $transform apply $rect
          set centre [expr {([$rect yMin] + [$rect yMax]) / 2}]
          if {($centre - $m4_first) % $m4_pitch} {
            lappend faults "$name/[$mterm getName] off the M4 tracks at y $centre"
          }
        }
      }
    }
  }
  if {[llength $faults]} {
    puts [join [lrange $faults 0 19] \n]
    error "[llength $faults] macro faults"
  }
}

# Every supply pin of every instance on a supply net of its kind
proc check_supplies {} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $faults]} {
    puts [join [lrange $faults 0 19] \n]
    error "[llength $faults] supply pins unconnected"
  }
}

proc load_stage {stage {tree_built 0} {corners SS}} {
  global build_dir
  read_libraries $corners
  read_db $build_dir/$stage.odb
  check_macros
  read_constraints $tree_built
  set_cell_choice
  set_wire_values
}

# Cell area over the rows, which lie in the spine and the clock band only.
# Fill and decap cells are left out.
proc report_spine_utilization {} {
  set block [ord::get_db_block]
  set rows 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + double([$box dx]) * [$box dy]}]
  }
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
  }
  puts [format "spine and band: %.0f um2 of cells in %.0f um2 of rows, %.1f%%" \
    [expr {$cells / 1e6}] [expr {$rows / 1e6}] [expr {100 * $cells / $rows}]]
}

proc report_stage {stage} {
  global reports
  report_design_area
  report_spine_utilization
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  set lane_inputs [get_pins {u_lane*/rst_n u_lane*/part_valid u_lane*/part_data[*] u_lane*/cur_credit}]
  set lane_outputs [get_pins {u_lane*/part_credit u_lane*/cur_valid u_lane*/cur_data[*] u_lane*/lane_ready}]
  report_checks -path_delay max -group_path_count 10 -format end > $reports/$stage.setup_ends.rpt
  report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $reports/$stage.setup.rpt
  report_checks -path_delay min -group_path_count 10 -format end > $reports/$stage.hold_ends.rpt
  report_checks -path_delay min -group_path_count 5 > $reports/$stage.hold.rpt
  # The paths the floorplan is judged by: spine to lane, lane to spine, and c_ready
  report_checks -path_delay min_max -to $lane_inputs -group_path_count 3 -fields {slew capacitance fanout} \
    > $reports/$stage.to_lanes.rpt
  report_checks -path_delay min_max -from $lane_outputs -group_path_count 3 -fields {slew capacitance fanout} \
    > $reports/$stage.from_lanes.rpt
  report_checks -path_delay min_max -from [get_ports c_ready] -group_path_count 3 -fields {slew capacitance fanout} \
    > $reports/$stage.c_ready.rpt
}
