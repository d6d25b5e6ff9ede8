# ECO stage 3: the new cells are placed, and no other cell moves

source $::env(FLOW_DIR)/common.tcl

read_libraries {SS FF}
read_db $::env(BUILD_DIR)/2_patch.odb
set block [ord::get_db_block]

# Fill gives way, and is placed again after routing.
remove_fillers

# Start points
# Each new cell starts at the mean of the pins that it connects to. Cells that
# connect only to new cells take their place from those in later rounds.
set new_cells [eco_new_instances]
set placed {}
for {set round 0} {$round < 6} {incr round} {
  foreach inst $new_cells {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[string match eco1_* [$neighbour getName]] && [lsearch -exact $placed $neighbour] < 0} continue
        lassign [$other getAvgXY] found other_x other_y
        if {!$found} {
          set box [$neighbour getBBox]
          set other_x [expr {([$box xMin] + [$box xMax]) / 2}]
          set other_y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set x [expr {$x + $other_x}]
        set y [expr {$y + $other_y}]
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count == 0} continue
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    $inst setPlacementStatus PLACED
    if {[lsearch -exact $placed $inst] < 0} {
      lappend placed $inst
    }
  }
}
if {[llength $placed] != [llength $new_cells]} {
  error "[expr {[llength $new_cells] - [llength $placed]}] new cells found no place to start from"
}

# Legalization
# Every other cell is locked, so only the new ones move to free sites.
set locked {}
foreach inst [$block getInsts] {
  if {[string match eco1_* [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_cell_choice
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Timing of the new cells
# Only the new cells may be sized or buffered: every other cell and net is
# marked untouchable for the repair, and unmarked after it.
read_constraints 1
set_wire_values
set marked_cells {}
foreach inst [$block getInsts] {
  if {![string match eco1_* [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend marked_cells $inst
  }
}
set new_nets {}
foreach inst [eco_new_instances] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend new_nets [$iterm getNet]
    }
  }
}
set marked_nets {}
foreach net [$block getNets] {
  if {[lsearch -exact $new_nets $net] < 0 && ![$net isDoNotTouch] && ![$net isSpecial]} {
    $net setDoNotTouch 1
    lappend marked_nets $net
  }
}
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
# The routed new paths came out about 120 ps slower than this placement's
# estimate (runs/011_eco1.rst), so setup is repaired with that margin and more.
repair_timing -setup -setup_margin 220
repair_timing -hold -hold_margin 10
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch] && ![string match eco1_* [$inst getName]]} {
    lappend new_cells $inst
  }
}
foreach inst $locked {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $marked_cells {
  $inst setDoNotTouch 0
}
foreach net $marked_nets {
  $net setDoNotTouch 0
}
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Where the new cells went
set lines {}
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  lappend lines [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
eco_write_list $::env(BUILD_DIR)/cells_placed.txt $lines

write_db $::env(BUILD_DIR)/3_place.odb
