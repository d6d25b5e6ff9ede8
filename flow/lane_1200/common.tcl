# Shared set-up of the 1.2 GHz lane's stage scripts

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set flow_dir [file dirname [info script]]
set platform_dir $::env(PLATFORM_DIR)
set sram_master fakeregfile_128x64
set_thread_count $::env(THREADS)

proc fail {message} {
  puts stderr "ERROR: $message"
  exit 1
}

# Kit views
proc liberty_files {corner} {
  global platform_dir sram_master
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach {group date} {INVBUF 220122 AO 211120 OA 211120 SIMPLE 211120} {
      lappend files $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
    }
    lappend files $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  # The register file has one typical view, read at every corner.
  lappend files $platform_dir/lib/NLDM/$sram_master.lib
  return $files
}

proc read_physical_views {} {
  global platform_dir sram_master
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/$sram_master.lef
}

# One corner is read plainly; several become named corners, the first of them the slow one.
proc read_timing_views {corners} {
  set ::corners $corners
  if {[llength $corners] == 1} {
    foreach file [liberty_files [lindex $corners 0]] { read_liberty $file }
    return
  }
  # The fast RVT view gives XOR and XNOR a non-unate arc beside the unate
  # ones, which the slow view lacks. The timer drops it with STA-1122 once a
  # corner links, which would fail the check of the timing set-up.
  suppress_message STA 1122
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [liberty_files $corner] { read_liberty -corner $corner $file }
  }
}

proc load_stage {stage {corners SS}} {
  global build_dir
  set file $build_dir/$stage.odb
  if {![file exists $file]} { fail "missing $file" }
  read_db $file
  read_timing_views $corners
}

proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
}

# Wire values and cell choice for repair
# Flops stay LVT and SLVT stays barred, but for the threshold swaps of the
# placement stage (free_slvt_swaps).
set barred_cells {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ* SDFH*_R DFFHQN*_R}

proc set_layout_rules {} {
  global platform_dir barred_cells
  source $platform_dir/setRC.tcl
  set_dont_use [concat $barred_cells *_SL]
}

proc free_slvt_swaps {} {
  global barred_cells
  unset_dont_use *_SL
  set_dont_use [concat $barred_cells SDFH*_SL DFFHQN*_SL TIE*_SL]
}

proc bar_slvt {} {
  set_dont_use *_SL
}

# Every warning while the constraints are read is an error: a name that
# matches nothing only warns otherwise.
proc read_constraints {} {
  tee -quiet -variable text [list read_sdc $::env(SDC_FILE)]
  puts -nonewline $text
  foreach line [split $text \n] {
    if {[regexp {^\[(WARNING|ERROR)} $line]} { fail "constraints: $line" }
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# The constraints hold scan_en at 0 in func mode. Behind the tree the flow
# frees it, so that the shift paths from QN to SI get their hold repaired
# too, and cuts the paths from the port itself, which neither mode times.
proc time_scan_paths {} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}

proc check_constraints {} {
  tee -quiet -variable text [list check_setup -verbose -unconstrained_endpoints -no_clock \
    -multiple_clock -loops -generated_clocks]
  if {[string trim $text] ne ""} {
    puts $text
    fail "timing setup is not clean"
  }
}

# Supply pins
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} { fail "unconnected supply pins: [lrange $open 0 9]" }
}

proc check_supply_grid {{floorplan 0}} {
  foreach net {VDD VSS} {
    set options [expr {$floorplan ? "-floorplanning" : ""}]
    if {[catch {check_power_grid -net $net {*}$options} message]} {
      fail "power grid $net: $message"
    }
  }
}

# Macros inside the core, on the manufacturing grid, in a legal orientation and apart
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![$inst isPlaced]} { fail "macro $name is not placed" }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { fail "macro $name is off the manufacturing grid" }
    if {[$inst getOrient] ni {R0 MY MX R180}} { fail "macro $name is turned to [$inst getOrient]" }
    foreach {other x1 y1 x2 y2} $boxes {
      if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
        fail "macro $name overlaps $other"
      }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Banks in the order of the numbers in their names
proc sram_instances {} {
  global sram_master
  set by_name {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} { dict set by_name [$inst getName] $inst }
  }
  lmap name [lsort -dictionary [dict keys $by_name]] { dict get $by_name $name }
}

# Reports
proc utilization {} {
  set block [ord::get_db_block]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
  }
  set core [$block getCoreArea]
  expr {100.0 * $used / ([$core dx] * double([$core dy]))}
}

proc print_stage_report {} {
  puts "utilization [format %.1f [utilization]] %"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  if {[llength $::corners] > 1} {
    foreach corner $::corners {
      puts "corner $corner"
      report_checks -path_delay max -corner $corner -format end -group_path_count 3 -digits 1
      report_checks -path_delay min -corner $corner -format end -group_path_count 3 -digits 1
    }
  }
  report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

proc report_stage {stage} {
  global build_dir
  tee -file $build_dir/$stage.rpt print_stage_report
}
