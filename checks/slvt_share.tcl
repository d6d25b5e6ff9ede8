# Share of SLVT cells at each level and in the assembled subsystem

set limit 25.0
set lanes 8

proc fail {message} {
  puts "slvt_share: FAIL $message"
  exit 1
}

# Taps, fill and decap are left out, since they are physical only.
proc count_level {database counts} {
  if {![file readable $database]} { fail "cannot read $database" }
  read_db $database
  set block [ord::get_db_block]
  set cells 0
  set by_vt [dict create R 0 L 0 SL 0]
  set others {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
      lappend others $name
      continue
    }
    incr cells
    dict incr by_vt $vt
  }
  if {[llength $others]} { fail "cells of no known Vt in $database: [lsort -unique $others]" }
  if {$cells == 0} { fail "no standard cells in $database" }
  set channel [open $counts w]
  puts $channel [list [$block getName] $database $cells [dict get $by_vt SL] [dict get $by_vt L] [dict get $by_vt R]]
  close $channel
  puts [format "slvt_share: %s in %s: %d cells, %d SLVT (%.1f %%), %d LVT, %d RVT" [$block getName] $database \
    $cells [dict get $by_vt SL] [expr {100.0 * [dict get $by_vt SL] / $cells}] [dict get $by_vt L] [dict get $by_vt R]]
}

proc read_counts {file} {
  if {![file readable $file]} { fail "missing counts $file" }
  set channel [open $file]
  set line [gets $channel]
  close $channel
  if {[llength $line] != 6 || ![string is integer -strict [lindex $line 2]]} { fail "cannot parse $file" }
  return $line
}

# One level's counts, or the verdict over both
if {[info exists ::env(DATABASE)]} {
  if {![info exists ::env(COUNTS)]} { fail "COUNTS is not set" }
  count_level $::env(DATABASE) $::env(COUNTS)
  exit 0
}

foreach name {LANE_COUNTS TOP_COUNTS} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
lassign [read_counts $::env(LANE_COUNTS)] lane_name lane_database lane_cells lane_slvt
lassign [read_counts $::env(TOP_COUNTS)] top_name top_database top_cells top_slvt
if {$lane_name ne "cdu_lane" || $top_name ne "cdu"} { fail "counts are of $lane_name and $top_name, not cdu_lane and cdu" }

# The lane counts once for each of its eight instances.
set lane_share [expr {100.0 * $lane_slvt / $lane_cells}]
set top_share [expr {100.0 * $top_slvt / $top_cells}]
set total_cells [expr {$top_cells + $lanes * $lane_cells}]
set total_slvt [expr {$top_slvt + $lanes * $lane_slvt}]
set total_share [expr {100.0 * $total_slvt / $total_cells}]
set faults {}
foreach {level share} [list lane $lane_share top $top_share assembled $total_share] {
  if {$share > $limit} { lappend faults $level }
}
set figure [format "SLVT %.1f %% of the lane's cells, %.1f %% of the top's, %.1f %% of the assembled %d (limit %.0f %%)" \
  $lane_share $top_share $total_share $total_cells $limit]
if {[llength $faults]} { fail "$figure; over the limit: [join $faults {, }]" }
puts "slvt_share: PASS $figure"
