# Shared by the stage scripts of the top's 1.2 GHz trial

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

# DFFHQx4 has no scan twin, and flops and clock gates are only placed on
# purpose. SLVT stays barred but where a stage frees it for timing repair, so
# that it goes only to paths that miss. Setup repair may also size LVT scan
# flops, whose x1 drive left 90 ps of slew on the head register's loads.
proc set_cell_choice {{slvt 0}} {
  unset_dont_use *_ASAP7_75t_SL
  set barred {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DLL* DFFHQx4*}
  if {!$slvt} {
    lappend barred *_ASAP7_75t_SL
  }
  set_dont_use $barred
  if {$slvt} {
    unset_dont_use {SDFHx2_ASAP7_75t_L SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_L}
  }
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

# Every cell keeps one site free on each side in placement and legalization.
# With the grade's current port the foot's bottom 30 um, which holds the
# particle and current ports under their pins, left 6,743 violations after
# detailed routing, most of them pin access on M2 to M4, while the spine's
# rows are a fifth full.
proc set_cell_padding {} {
  set_placement_padding -global -left 1 -right 1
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
proc repair_shift_hold {tree_built {margin 0}} {
  read_shift_constraints $tree_built
  repair_timing -hold -hold_margin $margin
  read_func_constraints $tree_built
}

proc read_shift_constraints {tree_built} {
  foreach port {rst_n reg_rst_n} {
    unset_path_exceptions -from [get_ports $port]
  }
  read_constraints $tree_built shift
}

proc read_func_constraints {tree_built} {
  foreach {port clock} {rst_n clk reg_rst_n reg_clk} {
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
  set_cell_padding
}

# A routed stage reads its constraints only once the extracted wires are in,
# since the reference pin of the port budgets is the register nearest the
# mean clock arrival, which the session picks as it reads them. Read earlier,
# the pick came from wires that the route no longer had, and the particle
# port's inputs read 9 ps worse than against the sign-off's pick.
proc load_routed {stage {spef ""}} {
  global build_dir
  read_libraries {SS FF}
  read_db $build_dir/$stage.odb
  check_macros
  set_wire_values
  set_cell_padding
  if {$spef ne ""} {
    read_extracted $spef
  }
}

proc read_extracted {spef} {
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
  read_constraints 1
  set_cell_choice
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

# Cells and area of each threshold voltage, taps, fill and spares aside
proc report_vt_mix {} {
  set count [dict create L 0 R 0 SL 0]
  set area [dict create L 0.0 R 0.0 SL 0.0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
        || [string match spare_g* [$inst getName]]} continue
    dict incr count $vt
    dict set area $vt [expr {[dict get $area $vt] + [$master getWidth] * [$master getHeight] / 1e6}]
  }
  set cells [tcl::mathop::+ {*}[dict values $count]]
  set total [tcl::mathop::+ {*}[dict values $area]]
  foreach vt {L R SL} name {LVT RVT SLVT} {
    puts [format "%-4s %6d cells (%4.1f%%), %7.1f um2 (%4.1f%%)" $name [dict get $count $vt] \
      [expr {100.0 * [dict get $count $vt] / $cells}] [dict get $area $vt] [expr {100.0 * [dict get $area $vt] / $total}]]
  }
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
  report_path_classes $reports/$stage.classes.rpt
  report_vt_classes $reports/$stage.vt_classes.rpt
  report_vt_mix
}

# Path classes
# Each endpoint's worst setup path falls in the first class whose rule it
# meets: c_ready and the resets by their startpoints, scan paths by theirs or
# their ends, the spine by either end, the foot's blocks by the endpoint.
set path_classes {tile_stage dispatch stations c_ready current_merge register_port resets others}
set class_rules {
  c_ready        start {c_ready}
  resets         start {rst_n reg_rst_n u_foot.u_reset_sync.* u_foot.u_reg_reset_sync.* u_foot.spine_reset_n*
                        u_station_*.reset_out_n*}
  resets         end   {u_lane*/rst_n}
  others         start {scan_in* scan_en test_mode}
  others         end   {*/SI scan_out* u_lane*/scan_in*}
  stations       start {u_station_* u_lane*}
  stations       end   {u_station_* u_lane*}
  tile_stage     end   {u_foot.u_tile_stage.*}
  dispatch       end   {u_foot.u_dispatch.*}
  current_merge  end   {u_foot.u_current_path.* c_valid c_data*}
  register_port  start {reg_*}
  register_port  end   {u_foot.u_register_port.* u_foot.u_registers.* reg_*}
}

# Stretches of the spine, shown apart within the stations' class
set stretch_rules {
  foot_to_mid   u_foot.*          u_station_mid.*
  mid_to_pair   u_station_mid.*   u_station_pair*
  pair_to_lane  u_station_pair*   u_lane*
  lane_to_pair  u_lane*           u_station_pair*
  pair_to_mid   u_station_pair*   u_station_mid.*
  mid_to_foot   u_station_mid.*   u_foot.*
}

proc path_class {start end} {
  foreach {class side patterns} $::class_rules {
    set name [expr {$side eq "start" ? $start : $end}]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $class
      }
    }
  }
  return others
}

# Worst setup slack, total negative slack and the worst path of each class,
# over the worst path to every endpoint
proc report_path_classes {file} {
  set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    error "no timed path found"
  }
  set worst [dict create]
  set count [dict create]
  set failing [dict create]
  set total [dict create]
  set stretches [dict create]
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set slack [expr {[get_property $path slack]}]
    set class [path_class $start $end]
    if {$class eq "stations"} {
      foreach {stretch from to} $::stretch_rules {
        if {[string match $from $start] && [string match $to $end]} {
          if {![dict exists $stretches $stretch] || $slack < [lindex [dict get $stretches $stretch] 0]} {
            dict set stretches $stretch [list $slack $start $end]
          }
          break
        }
      }
    }
    dict incr count $class
    if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
      dict set worst $class [list $slack $start $end]
    }
    if {$slack < 0} {
      dict incr failing $class
      dict set total $class [expr {([dict exists $total $class] ? [dict get $total $class] : 0.0) + $slack}]
    }
  }
  set out [open $file w]
  puts $out [format "%-14s %9s %8s %10s %11s  %s" class endpoints failing "WNS (ps)" "TNS (ps)" "worst path"]
  foreach class $::path_classes {
    if {![dict exists $worst $class]} {
      puts $out [format "%-14s %9d" $class 0]
      continue
    }
    lassign [dict get $worst $class] slack start end
    puts $out [format "%-14s %9d %8d %10.1f %11.1f  %s -> %s" $class [dict get $count $class] \
      [expr {[dict exists $failing $class] ? [dict get $failing $class] : 0}] $slack \
      [expr {[dict exists $total $class] ? [dict get $total $class] : 0.0}] $start $end]
  }
  puts $out ""
  puts $out [format "%-14s %10s  %s" stretch "WNS (ps)" "worst path"]
  foreach {stretch from to} $::stretch_rules {
    if {![dict exists $stretches $stretch]} {
      puts $out [format "%-14s %10s" $stretch "no path"]
      continue
    }
    lassign [dict get $stretches $stretch] slack start end
    puts $out [format "%-14s %10.1f  %s -> %s" $stretch $slack $start $end]
  }
  close $out
}

# Cells of each threshold voltage by the class of the worst path through them,
# flops and clock cells aside
proc report_vt_classes {file} {
  set tally [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt] || [regexp {^(SDF|DFF|ICG|TAP|FILL|DECAP|TIE)} $master]
        || [string match spare_g* [$inst getName]]} continue
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output "[$inst getName]/[[$iterm getMTerm] getName]"
        break
      }
    }
    set class unused
    if {$output ne ""} {
      set path [find_timing_paths -path_delay max -through [get_pins $output] -group_path_count 1]
      if {[llength $path]} {
        set path [lindex $path 0]
        set class [path_class [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      }
    }
    dict incr tally "$class $vt"
  }
  set out [open $file w]
  puts $out [format "%-14s %7s %7s %7s" class LVT RVT SLVT]
  foreach class [concat $::path_classes unused] {
    set row [list $class]
    foreach vt {L R SL} {
      lappend row [expr {[dict exists $tally "$class $vt"] ? [dict get $tally "$class $vt"] : 0}]
    }
    puts $out [format "%-14s %7d %7d %7d" {*}$row]
  }
  close $out
}

# Pins of a DEF, name to a text of direction, use, layers, shapes, place and
# orientation. Supply pins only where asked, since they come with the grid.
proc def_pins {file {supplies 0}} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
    error "$file has no PINS section"
  }
  if {![regexp {\nDIEAREA ([^;]*);} $text -> die]} {
    error "$file has no DIEAREA"
  }
  set pins [dict create {} [string trim $die]]
  foreach entry [lrange [split [string map [list "\n    - " \x01] $section] \x01] 1 end] {
    set entry [regsub -all {\s+} [string trim $entry " ;\n"] " "]
    set name [lindex $entry 0]
    if {!$supplies && [regexp {USE (POWER|GROUND)} $entry]} continue
    dict append pins $name "[regsub {\+ NET \S+ } [lrange $entry 1 end] {}]\n"
  }
  return $pins
}

# Every pin of the reference stands where it does there, with nothing added.
proc compare_pins {reference {supplies 0}} {
  global build_dir
  if {![file exists $reference]} {
    error "pin reference $reference is missing"
  }
  set current $build_dir/pins_compared.def
  write_def $current
  set wanted [def_pins $reference $supplies]
  set placed [def_pins $current $supplies]
  file delete $current
  set faults {}
  dict for {name text} $wanted {
    if {![dict exists $placed $name]} {
      lappend faults "[expr {$name eq {} ? {die area} : $name}] missing"
    } elseif {[dict get $placed $name] ne $text} {
      lappend faults "[expr {$name eq {} ? {die area} : $name}]: [string trim [dict get $placed $name]] against [string trim $text]"
    }
  }
  dict for {name text} $placed {
    if {![dict exists $wanted $name]} {
      lappend faults "$name is not in the reference"
    }
  }
  if {[llength $faults]} {
    puts [join [lrange $faults 0 19] \n]
    error "[llength $faults] pins differ from $reference"
  }
  puts "[expr {[dict size $wanted] - 1}] pins and the die area as in $reference"
}

# Spare groups after legalization: every group whole, and the distance from
# each logic cell to the nearest spare of each kind, by region. The foot's
# bottom 25 um is shown apart, since release 1.3 found no spare within 40 um
# there.
proc report_spare_reach {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set spares [dict create]
  set groups [dict create]
  set logic {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set box [$inst getBBox]
    set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[regexp {^(spare_g\d+)_(\w+?)_\d+$} $name -> group kind]} {
      dict incr groups $group
      if {$kind ne "tie"} {
        dict lappend spares $kind $centre
      }
      continue
    }
    if {[$master getType] eq "BLOCK" || [regexp {^(TAPCELL|FILLER|DECAP|TIE)} [$master getName]]} continue
    lappend logic $centre
  }
  dict for {group count} $groups {
    if {$count != 23} {
      error "$group holds $count cells, not 23"
    }
  }
  set regions {foot_bottom {0 25} foot {25 102} stations {102 347.76}}
  set worst [dict create]
  set beyond [dict create]
  foreach point $logic {
    lassign $point x y
    set region ""
    foreach {name span} $regions {
      lassign $span low high
      if {$y >= $low * $dbu && $y < $high * $dbu} { set region $name }
    }
    if {$region eq ""} continue
    dict incr cells $region
    dict for {kind places} $spares {
      set nearest 1e12
      foreach place $places {
        lassign $place spare_x spare_y
        set nearest [expr {min($nearest, abs($spare_x - $x) + abs($spare_y - $y))}]
      }
      set nearest [expr {$nearest / double($dbu)}]
      if {![dict exists $worst "$region $kind"] || $nearest > [dict get $worst "$region $kind"]} {
        dict set worst "$region $kind" $nearest
      }
      set limit [expr {$region eq "stations" ? 45 : 40}]
      if {$nearest > $limit} {
        dict incr beyond "$region $kind"
      }
    }
  }
  set out [open $file w]
  puts $out "[dict size $groups] groups of 23 cells"
  puts $out [format "%-12s %6s  %-7s %-60s" region cells "limit" "worst distance (um) and cells beyond the limit, by kind"]
  foreach {region span} $regions {
    set line {}
    foreach kind [dict keys $spares] {
      lappend line [format "%s %.1f/%d" $kind [dict get $worst "$region $kind"] \
        [expr {[dict exists $beyond "$region $kind"] ? [dict get $beyond "$region $kind"] : 0}]]
    }
    puts $out [format "%-12s %6d  %-7s %s" $region [dict get $cells $region] \
      [expr {$region eq "stations" ? "45 um" : "40 um"}] [join $line ", "]]
  }
  close $out
}

# Clock tree reports
# Arrivals are the late rising edge of the session's slowest corner, as the
# padding reads them.
proc late_latency {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc clock_gates {} {
  return [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} \
    [get_cells -quiet -filter "ref_name =~ ICG*" *]]
}

proc gate_registers {gate} {
  set output [get_pins -of_objects $gate -filter "direction == output"]
  return [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
}

# Each gate's clock against its registers' mean, and its enable's setup slack.
# A gate more than 40 ps ahead of its registers is marked.
proc report_clock_gates {file} {
  set out [open $file w]
  puts $out [format "%-58s %-24s %9s %10s %10s %10s %11s" gate cell registers "gate (ps)" "mean (ps)" \
    "ahead (ps)" "enable (ps)"]
  set worst_ahead -1e9
  set worst_enable 1e9
  set over 0
  set gates [clock_gates]
  foreach gate $gates {
    set registers [gate_registers $gate]
    if {![llength $registers]} continue
    set clock [get_property [get_pins -of_objects $gate -filter "lib_pin_name == CLK"] arrival_max_rise]
    set mean [late_latency $registers]
    set ahead [expr {$mean - $clock}]
    set enable [get_property [get_pins -of_objects $gate -filter "lib_pin_name == ENA"] slack_max]
    set mark [expr {$ahead > 40.0 ? "  over 40 ps" : ""}]
    if {$ahead > 40.0} { incr over }
    set worst_ahead [expr {max($worst_ahead, $ahead)}]
    set worst_enable [expr {min($worst_enable, $enable)}]
    puts $out [format "%-58s %-24s %9d %10.1f %10.1f %10.1f %11.1f%s" [get_full_name $gate] \
      [get_property $gate ref_name] [llength $registers] $clock $mean $ahead $enable $mark]
  }
  puts $out [format "\n%d gates, %d more than 40 ps ahead; most ahead %.1f ps, least enable slack %.1f ps" \
    [llength $gates] $over $worst_ahead $worst_enable]
  close $out
  puts [format "clock gates: %d, %d more than 40 ps ahead; most ahead %.1f ps, least enable slack %.1f ps" \
    [llength $gates] $over $worst_ahead $worst_enable]
}

# The particle port's padding
# For every p_* input, its worst hold path: the cells between the port's own
# buffer and the register, hold buffers among them, and the slacks. The
# reference pin and the mean are the constraints' own.
proc report_particle_port {file mode} {
  set out [open $file a]
  set reference [at_mean_arrival clk]
  set pin [lindex $reference [expr {[lsearch $reference -reference_pin] + 1}]]
  puts $out "mode $mode, inputs counted from [get_full_name $pin]"
  puts $out [format "  mean clock arrival %.1f ps at SS, %.1f ps at FF; reference late at SS %.1f ps, early at FF %.1f ps" \
    [mean_clock_arrival clk SS] [mean_clock_arrival clk FF] [get_property $pin arrival_max_rise] \
    [get_property $pin arrival_min_rise]]
  # Each register's clock midway between early and late, against the mean of
  # all, at each corner, as the sign-off's window of 30 ps is judged
  set sinks [::clock_arrival::sinks clk]
  foreach corner [dict keys $sinks] {
    set arrivals [dict get $sinks $corner]
    set mean [::clock_arrival::mean $arrivals]
    set offsets [dict create]
    dict for {clock_pin time} $arrivals {
      set name [get_full_name $clock_pin]
      foreach owner {u_foot.u_particle_port.head_data u_foot.u_particle_port.skid_data} {
        if {[string match $owner* $name]} { dict lappend offsets $owner [expr {$time - $mean}] }
      }
    }
    foreach owner {u_foot.u_particle_port.head_data u_foot.u_particle_port.skid_data} {
      if {![dict exists $offsets $owner]} { error "no registers $owner* among the clock's sinks" }
      set values [dict get $offsets $owner]
      puts $out [format "  %s %-36s %4d registers, %.1f to %.1f ps from the mean of %.1f ps" $corner $owner \
        [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
    }
  }
  puts $out [format "  %-14s %-44s %6s %8s %8s %9s  %s" input endpoint buffers "pad (ps)" "hold FF" "setup SS" cells]
  set most 0
  set padded 0
  set worst_hold 1e9
  set worst_setup 1e9
  foreach port [get_ports {p_valid p_data[*]}] {
    set path [lindex [find_timing_paths -path_delay min -from $port -group_path_count 1] 0]
    if {$path eq ""} { error "no hold path from [get_full_name $port]" }
    set setup [lindex [find_timing_paths -path_delay max -from $port -group_path_count 1] 0]
    set hold_slack [get_property $path slack]
    set setup_slack [get_property $setup slack]
    set buffers 0
    set pad 0.0
    set cells {}
    set previous {}
    foreach point [get_property $path points] {
      set point_pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {[get_property $point_pin is_port] || [get_property $point_pin direction] ne "output"} {
        set previous $arrival
        continue
      }
      set cell [get_cells -of_objects $point_pin]
      set ref [get_property $cell ref_name]
      lappend cells $ref
      if {[regexp {^hold\d+} [get_full_name $cell]]} {
        incr buffers
        set pad [expr {$pad + $arrival - $previous}]
      }
      set previous $arrival
    }
    set most [expr {max($most, $buffers)}]
    if {$buffers} { incr padded }
    set worst_hold [expr {min($worst_hold, $hold_slack)}]
    set worst_setup [expr {min($worst_setup, $setup_slack)}]
    puts $out [format "  %-14s %-44s %6d %8.1f %8.1f %9.1f  %s" [get_full_name $port] \
      [get_full_name [get_property $path endpoint]] $buffers $pad $hold_slack $setup_slack [join $cells " "]]
  }
  set summary [format "mode %s: %d of 161 inputs padded, at most %d hold buffers on a path; hold %.1f ps (FF), setup %.1f ps (SS)" \
    $mode $padded $most $worst_hold $worst_setup]
  puts $out "  $summary\n"
  close $out
  puts "particle port: $summary"
}

# Worst setup and hold of a group of paths, given by start and end patterns
proc report_group {name from to} {
  set from_cells [get_cells -quiet $from]
  set to_cells [get_cells -quiet $to]
  if {![llength $from_cells] || ![llength $to_cells]} { error "$name: no cells match" }
  set line [format "%-22s" $name]
  foreach delay {max min} {
    set path [lindex [find_timing_paths -path_delay $delay -from $from_cells -to $to_cells -group_path_count 1] 0]
    if {$path eq ""} {
      append line [format " %s none" $delay]
      continue
    }
    append line [format " %s %8.1f ps  %s -> %s" [expr {$delay eq "max" ? "setup" : "hold"}] [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  return $line
}

# The current port's outputs, whose select fans out to every c_data pin
proc report_current_outputs {file} {
  set ports [get_ports {c_valid c_data[*]}]
  report_checks -path_delay max -to $ports -group_path_count 5 -fields {slew capacitance fanout} > $file
  set path [lindex [find_timing_paths -path_delay max -to $ports -group_path_count 1] 0]
  set failing [llength [find_timing_paths -path_delay max -to $ports -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]]
  puts [format "current outputs: c_valid and c_data %.1f ps, %d failing, worst from %s" [get_property $path slack] \
    $failing [get_full_name [get_property $path startpoint]]]
}

# The router's markers, and nets left without wires, stop the stage.
proc check_routes {markers} {
  set stream [open $markers]
  set text [read $stream]
  close $stream
  if {[string trim $text] ne ""} {
    error "detailed routing left markers, see $markers"
  }
  set open_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend open_nets [$net getName]
    }
  }
  if {[llength $open_nets]} {
    error "[llength $open_nets] nets without wires, such as [lrange $open_nets 0 4]"
  }
}

# Reports of a routed stage, on extracted wires
proc report_routed {stage} {
  global reports
  report_stage $stage
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  tee -file $reports/$stage.clock_skew.rpt {report_clock_skew}
  report_clock_gates $reports/$stage.gates.rpt
  report_current_outputs $reports/$stage.current_outputs.rpt
  file delete $reports/$stage.particle_port.rpt
  report_particle_port $reports/$stage.particle_port.rpt func
  read_shift_constraints 1
  report_particle_port $reports/$stage.particle_port.rpt shift
  read_func_constraints 1
}

# Hold reference of the particle port
# The SDC counts the inputs from the register nearest the mean clock
# arrival, and the pick differs between timers and extractions: the flow and
# the sign-off's timer picked two registers 10 ps apart in their early edge at
# FF, which is what the inputs' hold is counted from. Hold of the p_* inputs
# is therefore also timed from the earliest of the registers within 1 ps of
# the best pick, so that repair pads against any of them.
proc add_port_hold_reference {} {
  set sinks [::clock_arrival::sinks clk]
  set gaps [dict create]
  foreach corner [dict keys $sinks] {
    set arrivals [dict get $sinks $corner]
    set mean [::clock_arrival::mean $arrivals]
    dict for {pin time} $arrivals {
      set gap [expr {abs($time - $mean)}]
      if {![dict exists $gaps $pin] || $gap > [dict get $gaps $pin]} { dict set gaps $pin $gap }
    }
  }
  set best [tcl::mathfunc::min {*}[dict values $gaps]]
  set earliest ""
  set candidates 0
  dict for {pin gap} $gaps {
    if {$gap > $best + 1.0} continue
    incr candidates
    set early [get_property $pin arrival_min_rise]
    if {$earliest eq "" || $early < [lindex $earliest 1]} { set earliest [list $pin $early] }
  }
  lassign $earliest pin early
  set_input_delay -clock clk -reference_pin $pin -min 0 -add_delay [get_ports {p_valid p_data[*]}]
  puts [format "particle port hold also from %s, early at FF %.1f ps, the earliest of %d registers within 1 ps of the mean" \
    [get_full_name $pin] $early $candidates]
}
