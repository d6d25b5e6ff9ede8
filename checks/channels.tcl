# Channels between stacked lanes, from the top's database

set limit 10.0
# PAIR_PITCH, when set, also holds every step between stacked lanes to it.
set pitch {}
if {[info exists ::env(PAIR_PITCH)] && $::env(PAIR_PITCH) ne ""} {
  set pitch $::env(PAIR_PITCH)
  if {![string is double -strict $pitch] || $pitch <= 0} {
    puts "channels: FAIL PAIR_PITCH '$pitch' is not a length in um"
    exit 1
  }
}

proc fail {message} {
  puts "channels: FAIL $message"
  exit 1
}

if {![info exists ::env(DATABASE)]} { fail "DATABASE is not set" }
if {![file readable $::env(DATABASE)]} { fail "cannot read $::env(DATABASE)" }
read_db $::env(DATABASE)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cdu_lane"} continue
  if {![$inst isPlaced]} { fail "[$inst getName] is not placed" }
  set box [$inst getBBox]
  lappend lanes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $lanes] != 8} { fail "[llength $lanes] lanes in $::env(DATABASE), not 8" }

# Columns by overlap in x
set columns {}
foreach lane [lsort -integer -index 1 $lanes] {
  set placed 0
  for {set index 0} {$index < [llength $columns]} {incr index} {
    set column [lindex $columns $index]
    lassign [lindex $column 0] - x_low - x_high
    if {[lindex $lane 1] < $x_high && $x_low < [lindex $lane 3]} {
      lset columns $index [concat $column [list $lane]]
      set placed 1
      break
    }
  }
  if {!$placed} { lappend columns [list $lane] }
}
if {[llength $columns] != 2} { fail "lanes stand in [llength $columns] columns, not 2" }

set faults {}
set widest {}
set narrowest {}
foreach column $columns {
  set stack [lsort -integer -index 2 $column]
  if {[llength $stack] != 4} { lappend faults "a column of [llength $stack] lanes" }
  for {set index 1} {$index < [llength $stack]} {incr index} {
    lassign [lindex $stack [expr {$index - 1}]] below - below_bottom - below_top
    lassign [lindex $stack $index] above - above_bottom
    set channel [expr {($above_bottom - $below_top) / $units}]
    puts [format "channels: %-8s to %-8s %6.2f um" $below $above $channel]
    if {$channel < 0} { lappend faults "$below and $above overlap" }
    if {$channel > $limit} { lappend faults [format "%.2f um between %s and %s" $channel $below $above] }
    if {$pitch ne ""} {
      set step [expr {($above_bottom - $below_bottom) / $units}]
      if {abs($step - $pitch) > 0.0005} {
        lappend faults [format "%s to %s stand %.3f um apart, not the pair pitch of %.2f um" $below $above $step $pitch]
      }
    }
    if {$widest eq "" || $channel > [lindex $widest 0]} { set widest [list $channel "$below to $above"] }
    if {$narrowest eq "" || $channel < [lindex $narrowest 0]} { set narrowest [list $channel "$below to $above"] }
  }
}
if {$widest eq ""} { fail "no two lanes are stacked" }

set figure [format "widest channel %.2f um (%s), narrowest %.2f um, limit %.0f um, in %s" \
  [lindex $widest 0] [lindex $widest 1] [lindex $narrowest 0] $limit $::env(DATABASE)]
if {$pitch ne ""} { append figure [format "; pair pitch %.2f um" $pitch] }
if {[llength $faults]} { fail "$figure; [join $faults {; }]" }
puts "channels: PASS $figure"
