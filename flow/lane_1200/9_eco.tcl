source [file join [file dirname [info script]] common.tcl]
source $flow_dir/floorplan_settings.tcl
source $flow_dir/repair.tcl

load_stage 8_drt {SS FF}
set_layout_rules
set ::clock_tree_built 1
read_constraints
check_constraints
time_scan_paths
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/8_drt.spef
}
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer 0.25

set block [ord::get_db_block]
set report [open $build_dir/9_eco.rpt w]
proc note {line} {
  puts $line
  puts $::report $line
}
tee -quiet -variable text {report_figures "9_eco before"}
note [string trim $text]

# The routed lane as it stands
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
}
proc pins_of {net} {
  lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}
set pins_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [pins_of $net]
}

# Repair with small changes
# Cells keep their pins where they can: no pin swaps and no copies of gates.
global_route -start_incremental
repair_design
repair_setup_in_order [list -skip_pin_swap -skip_gate_cloning {*}[dict get $repair_options small]]
repair_hold

# Threshold swaps keep the footprint, so their wires stand.
proc same_footprint {first second} {
  if {$first eq $second} { return 1 }
  if {[$first getWidth] != [$second getWidth] || [$first getHeight] != [$second getHeight]} { return 0 }
  foreach mterm [$first getMTerms] {
    set other [$second findMTerm [$mterm getName]]
    if {$other eq "NULL"} { return 0 }
    set box [$mterm getBBox]
    set other_box [$other getBBox]
    foreach side {xMin yMin xMax yMax} {
      if {[$box $side] != [$other_box $side]} { return 0 }
    }
  }
  return 1
}

# Only new and resized cells may move while they are legalized.
set locked {}
set swapped 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  set master [lindex [dict get $cells_before $name] 0]
  if {$master ne [$inst getMaster]} {
    if {![same_footprint $master [$inst getMaster]]} {
      incr resized
      continue
    }
    incr swapped
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed, moved or took another footprint lose their wires.
set added 0
set moved 0
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
    dict set changed_cells $name 1
    continue
  }
  lassign [dict get $cells_before $name] master x y orient
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    incr moved
    dict set changed_cells $name 1
  } elseif {![same_footprint $master [$inst getMaster]]} {
    dict set changed_cells $name 1
  }
}
set removed [expr {[dict size $cells_before] + $added - [llength [$block getInsts]]}]
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set touched [expr {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne [pins_of $net]}]
  foreach iterm [$net getITerms] {
    if {$touched} break
    if {[dict exists $changed_cells [[$iterm getInst] getName]]} { set touched 1 }
  }
  if {!$touched} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
note "9_eco changes: $swapped cells swapped in threshold voltage, $resized resized, $added added, $removed removed, $moved moved, $rerouted nets routed again"
global_route -end_incremental -congestion_report_file $build_dir/9_eco_congestion.rpt

set violations_file $build_dir/9_eco_violations.rpt
file delete -force $violations_file
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_routing_layer -output_drc $violations_file
set violations 0
if {[file exists $violations_file]} {
  set violations [regexp -all -line {^violation type} [read [open $violations_file]]]
}
note "9_eco router violations $violations"
if {$violations} {
  write_db $build_dir/9_eco_unclean.odb
  fail "$violations router violations, see $violations_file"
}

connect_supplies
check_supply_grid

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/9_eco.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/9_eco.spef
}
tee -quiet -variable text {report_figures "9_eco after"}
note [string trim $text]
note [format "9_eco: hold buffers %d of the allowance of %d" [hold_buffers] $hold_allowance]
close $report
report_stage 9_eco_timing
save_stage 9_eco
