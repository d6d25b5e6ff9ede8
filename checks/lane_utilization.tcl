# Lane utilization: the floorplan's figure held to 53 % within one point, the
# routed figure reported beside it

set target 53.0
set band 1.0

proc fail {message} {
  puts "lane_utilization: FAIL $message"
  exit 1
}

proc area {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

if {![info exists ::env(DATABASE)]} { fail "DATABASE is not set" }
if {![file readable $::env(DATABASE)]} { fail "cannot read $::env(DATABASE)" }
read_db $::env(DATABASE)
set db [ord::get_db]
set block [ord::get_db_block]
if {[$block getName] ne "cdu_lane"} { fail "$::env(DATABASE) holds [$block getName], not cdu_lane" }
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
if {$core_area <= 0} { fail "no core area in $::env(DATABASE)" }

# Routed
# A session of its own writes the routed figure for the floorplan's session:
# cells, taps and banks, fill and decap left out.
if {[info exists ::env(ROUTED_FIGURE)]} {
  set routed_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    if {![$inst isPlaced]} { fail "[$inst getName] is not placed in $::env(DATABASE)" }
    set routed_area [expr {$routed_area + [area $master]}]
  }
  set file [open $::env(ROUTED_FIGURE) w]
  puts $file [list [expr {100.0 * $routed_area / $core_area}] $core_area $::env(DATABASE)]
  close $file
  puts [format "lane_utilization: routed %.1f %% in %s" [expr {100.0 * $routed_area / $core_area}] $::env(DATABASE)]
  exit 0
}

foreach name {ROUTED_FIGURE_FILE SETTINGS} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
  if {![file readable $::env($name)]} { fail "cannot read $::env($name)" }
}
source $::env(SETTINGS)
lassign [string trim [read [open $::env(ROUTED_FIGURE_FILE)]]] routed routed_core_area routed_database
if {![string is double -strict $routed] || ![string is double -strict $routed_core_area]} {
  fail "no routed figure in $::env(ROUTED_FIGURE_FILE)"
}

# Floorplan
# As the floorplan sizes the core: cells and banks, the growth of each flop
# into its scan twin, and two hold buffers for each driven bank input.
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set driven_inputs 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area $master]}]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && ![string match wmask_in* $pin] && ![string match *clk $pin]} {
        incr driven_inputs
      }
    }
    continue
  }
  set cell_area [expr {$cell_area + [area $master]}]
  if {[regsub {^DFFHQNx(\d)_} [$master getName] {SDFHx\1_} scan_name]} {
    set scan_growth [expr {$scan_growth + [area [$db findMaster $scan_name]] - [area $master]}]
  }
}
if {$macro_area == 0} { fail "no banks in $::env(DATABASE)" }
set hold_area [expr {$driven_inputs * $hold_buffers_per_input * [area [$db findMaster BUFx2_ASAP7_75t_R]]}]
set planned [expr {100.0 * ($cell_area + $macro_area + $scan_growth + $hold_area) / $core_area}]

if {abs($routed_core_area - $core_area) > 0.01} {
  fail [format "the routed core (%.1f um2) is not the floorplan's (%.1f um2)" $routed_core_area $core_area]
}

set figure [format "floorplan %.1f %% (cells %.0f, scan growth %.0f, hold allowance %.0f, banks %.0f of %.0f um2) in %s, band %.0f to %.0f %%; routed %.1f %% in %s" \
  $planned $cell_area $scan_growth $hold_area $macro_area $core_area $::env(DATABASE) \
  [expr {$target - $band}] [expr {$target + $band}] $routed $routed_database]
if {abs($planned - $target) > $band} { fail $figure }
puts "lane_utilization: PASS $figure"
