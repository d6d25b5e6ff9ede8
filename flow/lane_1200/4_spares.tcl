source [file join [file dirname [info script]] common.tcl]
source $flow_dir/floorplan_settings.tcl

load_stage 4_stitch
set block [ord::get_db_block]
set db [ord::get_db]

proc um {dbu} { ord::dbu_to_microns $dbu }

# Regions from the outline
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set bank_bottom $die_height
foreach bank [sram_instances] {
  set bank_bottom [expr {min($bank_bottom, [um [[$bank getBBox] yMin]])}]
}
set boxes [dict create \
  control [list 0.0 0.0 $spare_control_width $die_height] \
  datapath [list $spare_control_width 0.0 $die_width $bank_bottom]]

# Logic cells, the places that need a spare near them
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set box [$inst getBBox]
  lappend logic [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}] [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
}

# One group in each square of a region's pitch that holds logic, at its centre
set groups {}
foreach {region pitch} $spare_regions {
  lassign [dict get $boxes $region] x0 y0 x1 y1
  lassign $pitch pitch_x pitch_y
  set columns [expr {max(1, round(($x1 - $x0) / $pitch_x))}]
  set rows [expr {max(1, round(($y1 - $y0) / $pitch_y))}]
  set step_x [expr {($x1 - $x0) / $columns}]
  set step_y [expr {($y1 - $y0) / $rows}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set left [expr {$x0 + $column * $step_x}]
      set bottom [expr {$y0 + $row * $step_y}]
      set inside 0
      foreach {x y} $logic {
        if {$x >= $left && $x < $left + $step_x && $y >= $bottom && $y < $bottom + $step_y} { incr inside }
      }
      if {!$inside} continue
      lappend groups [format spare_g%02d [expr {[llength $groups] / 5 + 1}]] $region \
        [expr {$left + $step_x / 2}] [expr {$bottom + $step_y / 2}] $inside
    }
  }
}
if {![llength $groups]} { fail "no square of a spare region holds logic" }

# Cells and tie nets
# A group starts as a tight block around its place. The legalizer of the
# next stage spreads it over the free sites nearest to it.
set clock_net [[$block findBTerm clk] getNet]
lassign $spare_tie tie_master tie_count
set spare_cells {}
set report [open $build_dir/4_spares.rpt w]
puts $report "group       region    x (um)   y (um)   logic cells in its square"
foreach {group region x y inside} $groups {
  set members {}
  for {set k 1} {$k <= $tie_count} {incr k} {
    lappend members ${group}_tie_$k $tie_master
  }
  foreach {kind master count} $spare_mix {
    for {set k 1} {$k <= $count} {incr k} {
      lappend members ${group}_${kind}_$k $master
    }
  }
  set index 0
  set cells {}
  foreach {name master_name} $members {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { fail "no master $master_name" }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient R0
    $inst setLocation [ord::microns_to_dbu [expr {$x + 1.3 * ($index % 5 - 2)}]] \
      [ord::microns_to_dbu [expr {$y + 2 * $row_height * ($index / 5 - 2)}]]
    $inst setPlacementStatus PLACED
    lappend cells $inst
    incr index
  }

  # The ties share the group's inputs in turn. A spare flop takes its clock
  # from the clk port's net, which no gate feeds, and stays off the chains.
  set tie_nets {}
  for {set k 1} {$k <= $tie_count} {incr k} {
    set net [odb::dbNet_create $block ${group}_low_$k]
    [[$block findInst ${group}_tie_$k] findITerm L] connect $net
    lappend tie_nets $net
  }
  set next 0
  foreach inst $cells {
    if {[string match *_tie_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getName] eq "CLK"} {
        $iterm connect $clock_net
        continue
      }
      if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
      $iterm connect [lindex $tie_nets [expr {$next % $tie_count}]]
      incr next
    }
  }

  # Flops stay free, since the tree builder stops at a flop that it may not touch.
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
  foreach inst $cells {
    if {![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
  }
  lappend spare_cells {*}$cells
  puts $report [format "%-10s  %-8s %8.3f %8.3f   %d" $group $region $x $y $inside]
}
set group_count [expr {[llength $groups] / 5}]
puts $report "$group_count groups, [llength $spare_cells] spare and tie cells"
close $report
puts [read [open $build_dir/4_spares.rpt]]

connect_supplies
read_constraints
check_constraints
save_stage 4_spares
