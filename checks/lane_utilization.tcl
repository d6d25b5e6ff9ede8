# Lane utilization, held to 53 % within 3 points either way

set target 53.0
set band 3.0

proc fail {message} {
  puts "lane_utilization: FAIL $message"
  exit 1
}

if {![info exists ::env(DATABASE)]} { fail "DATABASE is not set" }
if {![file readable $::env(DATABASE)]} { fail "cannot read $::env(DATABASE)" }
read_db $::env(DATABASE)
set block [ord::get_db_block]
if {[$block getName] ne "cdu_lane"} { fail "$::env(DATABASE) holds [$block getName], not cdu_lane" }

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
if {$core_area <= 0} { fail "no core area in $::env(DATABASE)" }

# Cells and SRAMs, taps included, fill and decap left out
set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  if {![$inst isPlaced]} { incr unplaced }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$unplaced} { fail "$unplaced instances are not placed in $::env(DATABASE)" }

set units [expr {double([$block getDbUnitsPerMicron])}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set figure [format "utilization %.1f %% (cells %.0f um2, SRAMs %.0f um2, core %.0f um2) in %s; band %.0f to %.0f %%" \
  $utilization [expr {$cell_area / $units / $units}] [expr {$macro_area / $units / $units}] \
  [expr {$core_area / $units / $units}] $::env(DATABASE) [expr {$target - $band}] [expr {$target + $band}]]
if {abs($utilization - $target) > $band} { fail $figure }
puts "lane_utilization: PASS $figure"
