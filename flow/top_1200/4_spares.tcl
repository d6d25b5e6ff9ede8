source $::env(FLOW_DIR)/common.tcl

load_stage 4_stitch
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Mix and regions
# Both are release 1.2's, read from its settings. The file is JSON, which this
# Tcl has no package for, so its entries are taken line by line.
set stream [open $::env(SPARE_SETTINGS)]
set settings [read $stream]
close $stream
set spare_mix {}
foreach {- kind master count} [regexp -all -inline {"kind": "(\w+)", "master": "(\w+)", "count": (\d+)} $settings] {
  if {$kind eq "tie"} {
    set spare_tie [list $master $count]
  } else {
    lappend spare_mix $kind $master $count
  }
}
if {![regexp {"cdu": \{\s*"regions": \[(.*?)\]\s*\}} $settings -> top_regions]} {
  error "$::env(SPARE_SETTINGS) has no regions for cdu"
}
set regions {}
foreach {- name box pitch} [regexp -all -inline {"name": "(\w+)", "box": \[([^]]*)\], "pitch": \[([^]]*)\]} $top_regions] {
  lappend regions $name [string map {, ""} $box] [string map {, ""} $pitch]
}
if {![info exists spare_tie] || [llength $spare_mix] != 39 || [llength $regions] != 6} {
  error "$::env(SPARE_SETTINGS): [expr {[llength $spare_mix] / 3}] spare kinds and [expr {[llength $regions] / 3}] regions read, 13 and 2 expected"
}

# Free area
# Cell area is binned by ten sites and one row. A group needs twice its own
# area free in a window of 10 um by eight rows around its place.
set core [$block getCoreArea]
set bin_width 540
set row_height 270
proc bin_of {x y} {
  global core bin_width row_height
  return [list [expr {($x - [$core xMin]) / $bin_width}] [expr {($y - [$core yMin]) / $row_height}]]
}
set row_area [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  for {set x [$box xMin]} {$x < [$box xMax]} {incr x $bin_width} {
    dict incr row_area [bin_of $x [$box yMin]] [expr {min($bin_width, [$box xMax] - $x) * $row_height}]
  }
}
set cell_area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} continue
  set box [$inst getBBox]
  dict incr cell_area [bin_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] \
    [expr {[$master getWidth] * [$master getHeight]}]
}

proc free_around {x y} {
  global row_area cell_area bin_width row_height
  lassign [bin_of $x $y] column row
  set free 0
  for {set i [expr {$column - 10000 / $bin_width / 2}]} {$i <= $column + 10000 / $bin_width / 2} {incr i} {
    for {set j [expr {$row - 4}]} {$j < $row + 4} {incr j} {
      if {[dict exists $row_area "$i $j"]} { incr free [dict get $row_area "$i $j"] }
      if {[dict exists $cell_area "$i $j"]} { incr free -[dict get $cell_area "$i $j"] }
    }
  }
  return $free
}

set group_area 0
foreach {kind master count} [concat $spare_mix [list tie {*}$spare_tie]] {
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} { error "no master $master" }
  incr group_area [expr {$count * [$cell getWidth] * [$cell getHeight]}]
}
set needed [expr {2 * $group_area}]

# The place nearest to (x, y) within reach that has the room, else the roomiest
proc find_room {x y reach_x reach_y} {
  global needed
  set step 500
  set best {}
  set roomiest {}
  for {set dx [expr {-$reach_x}]} {$dx <= $reach_x} {incr dx $step} {
    for {set dy [expr {-$reach_y}]} {$dy <= $reach_y} {incr dy $step} {
      set free [free_around [expr {$x + $dx}] [expr {$y + $dy}]]
      set distance [expr {abs($dx) + abs($dy)}]
      if {$free >= $needed && ($best eq "" || $distance < [lindex $best 0])} {
        set best [list $distance [expr {$x + $dx}] [expr {$y + $dy}] $free]
      }
      if {$roomiest eq "" || $free > [lindex $roomiest 3]} {
        set roomiest [list $distance [expr {$x + $dx}] [expr {$y + $dy}] $free]
      }
    }
  }
  return [lrange [expr {$best ne "" ? $best : $roomiest}] 1 end]
}

# Groups of the regions
# Each square of a region's pitch that holds logic gets a group near its
# centre, within a quarter pitch if there is room there, else within a pitch.
set logic {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] eq "BLOCK" || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  set box [$inst getBBox]
  lappend logic [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set spare_groups {}
foreach {region box pitch} $regions {
  lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
  lassign [lmap value $pitch {expr {round($value * $dbu)}}] pitch_x pitch_y
  set columns [expr {max(1, round(double($x1 - $x0) / $pitch_x))}]
  set rows [expr {max(1, round(double($y1 - $y0) / $pitch_y))}]
  set step_x [expr {($x1 - $x0) / $columns}]
  set step_y [expr {($y1 - $y0) / $rows}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set left [expr {$x0 + $column * $step_x}]
      set bottom [expr {$y0 + $row * $step_y}]
      set inside 0
      foreach point $logic {
        lassign $point x y
        if {$x >= $left && $x < $left + $step_x && $y >= $bottom && $y < $bottom + $step_y} { incr inside }
      }
      if {!$inside} continue
      set centre_x [expr {$left + $step_x / 2}]
      set centre_y [expr {$bottom + $step_y / 2}]
      lassign [find_room $centre_x $centre_y [expr {$step_x / 4}] [expr {$step_y / 4}]] x y free
      if {$free < $needed} {
        lassign [find_room $centre_x $centre_y $step_x $step_y] x y free
      }
      lappend spare_groups [list $region $x $y $inside $free]
    }
  }
}

# Group beside the register block
# Release 1.3's fix left the foot's bottom 25 um without a free spare within
# 40 um, since its two lowest groups had to stand above it. One more group
# goes into the bottom rows under the register block, near its ports.
set register_x {}
foreach inst [$block getInsts] {
  if {[regexp {^u_foot\.u_register(s|_port)\.} [$inst getName]] && [[$inst getMaster] isSequential]} {
    set box [$inst getBBox]
    lappend register_x [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
if {![llength $register_x]} {
  error "no register of the register block found"
}
set register_x [lindex [lsort -integer $register_x] [expr {[llength $register_x] / 2}]]
set spine_box [[lindex [$block getRows] 0] getBBox]
set start_x [expr {min(max($register_x, [$spine_box xMin] + 5000), [$spine_box xMax] - 5000)}]
set start_y [expr {[$core yMin] + 2000}]
lassign [find_room $start_x $start_y 8000 1000] x y free
lappend spare_groups [list foot_bottom $x $y 0 $free]

# Cells and tie nets
# Each group starts as a tight block around its place, which detailed
# placement spreads over the nearest free sites. Every input but a flop's clock
# is held low by the group's ties in turn. The flops join clk at the root, so
# that the tree will hang them on an ungated leaf. They are left without
# dont_touch, which would stop the tree builder.
set clock_net [[$block findBTerm clk] getNet]
set report [open $reports/4_spares.rpt w]
puts $report [format "%-10s %-12s %8s %8s %12s %10s" group region "x (um)" "y (um)" "logic cells" "free um2"]
set number 0
set spare_count 0
foreach group $spare_groups {
  lassign $group region x y inside free
  set name [format spare_g%02d [incr number]]
  puts $report [format "%-10s %-12s %8.3f %8.3f %12d %10.1f" $name $region [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}] $inside [expr {double($free) / $dbu / $dbu}]]
  set members {}
  lassign $spare_tie tie_master tie_count
  for {set k 1} {$k <= $tie_count} {incr k} {
    lappend members ${name}_tie_$k $tie_master
  }
  foreach {kind master count} $spare_mix {
    for {set k 1} {$k <= $count} {incr k} {
      lappend members ${name}_${kind}_$k $master
    }
  }
  set cells {}
  set index 0
  foreach {cell_name master} $members {
    set inst [odb::dbInst_create $block [$db findMaster $master] $cell_name]
    $inst setOrient R0
    $inst setLocation [expr {$x + 1300 * ($index % 5 - 2)}] [expr {$y + 540 * ($index / 5 - 2)}]
    $inst setPlacementStatus PLACED
    lappend cells $inst
    incr index
  }
  set tie_nets {}
  for {set k 1} {$k <= $tie_count} {incr k} {
    set net [odb::dbNet_create $block ${name}_low_$k]
    [[$block findInst ${name}_tie_$k] findITerm L] connect $net
    lappend tie_nets $net
  }
  set next 0
  foreach inst $cells {
    if {[string match *_tie_* [$inst getName]]} {
      $inst setDoNotTouch 1
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      # The flop's CLK is a CLOCK pin, not a SIGNAL one, so it is taken first.
      if {[$mterm getName] eq "CLK"} {
        $iterm connect $clock_net
        continue
      }
      if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
      $iterm connect [lindex $tie_nets [expr {$next % $tie_count}]]
      incr next
    }
    if {[$inst findITerm CLK] eq "NULL"} {
      $inst setDoNotTouch 1
    }
    incr spare_count
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
}
puts $report "$number groups, $spare_count spares and [expr {$number * [lindex $spare_tie 1]}] tie cells"
close $report
puts "$number spare groups, $spare_count spares"

global_connect
check_supplies
check_constraints

write_db $build_dir/4_spares.odb
