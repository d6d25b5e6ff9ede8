# Insertion delay and skew at every flop and SRAM clock pin, timed flat

set check clock_tree
source [file join [file dirname [info script]] flat_setup.tcl]
if {!$::env(PROPAGATED)} { fail "a level has no clock tree yet, so there is no insertion delay to measure" }
set insertion_limit 600.0
set skew_limit 100.0

# Clock pins of flops and SRAMs
# The register file's write clock pin has no check of its own, so the timer
# does not list it among register clocks. We add every clock pin of the SRAMs.
set pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set pins [get_full_name $pin] $pin
}
foreach sram [get_cells -hierarchical -filter "ref_name=~fakeregfile_*"] {
  foreach pin [get_pins -of_objects $sram] {
    if {[get_property $pin is_clock]} { dict set pins [get_full_name $pin] $pin }
  }
}
# Sinks by clock and by owner, the top's own logic or one lane
# Each sink's arrival is the late one, derates included, so the skew is the
# spread of insertion delays within this corner.
set sinks {}
set faults {}
set flops 0
set srams 0
foreach pin [dict values $pins] {
  set inst [get_property $pin instance]
  set cell [get_property $inst ref_name]
  if {[string match fakeregfile_* $cell]} {
    incr srams
  } elseif {[regexp {^(SDF|DFF)} $cell]} {
    incr flops
  } else {
    continue
  }
  set name [get_full_name $pin]
  set owner [expr {[regexp {^(u_lane\d+)/} $name -> lane] ? $lane : "top"}]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    lappend faults "$name is clocked by [llength $clocks] clocks"
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    lappend faults "$name has no clock arrival"
    continue
  }
  dict lappend sinks [get_full_name $clocks] [list $arrival $owner $name]
}
if {$flops == 0 || $srams == 0} { fail "found $flops flop and $srams SRAM clock pins" }

set worst_insertion {}
set worst_skew {}
dict for {clock list} $sinks {
  set sorted [lsort -real -index 0 $list]
  lassign [lindex $sorted 0] early early_owner early_pin
  lassign [lindex $sorted end] late late_owner late_pin
  set skew [expr {$late - $early}]
  puts [format "%-8s %6d sinks  insertion %6.1f to %6.1f ps  skew %5.1f ps" $clock [llength $list] $early $late $skew]
  puts "         earliest $early_pin, latest $late_pin"

  set by_owner {}
  foreach item $list {
    lassign $item arrival owner
    if {![dict exists $by_owner $owner]} {
      dict set by_owner $owner [list $arrival $arrival 0]
    }
    lassign [dict get $by_owner $owner] low high count
    dict set by_owner $owner [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}] [incr count]]
  }
  foreach owner [lsort -dictionary [dict keys $by_owner]] {
    lassign [dict get $by_owner $owner] low high count
    puts [format "         %-8s %6d sinks  %6.1f to %6.1f ps" $owner $count $low $high]
  }

  set over 0
  foreach item $list {
    if {[lindex $item 0] > $insertion_limit} { incr over }
  }
  if {$over} { lappend faults "$clock: $over sinks over $insertion_limit ps, latest $late_pin at [format %.1f $late] ps" }
  if {$skew > $skew_limit} { lappend faults "$clock: skew [format %.1f $skew] ps over $skew_limit ps" }
  if {$worst_insertion eq "" || $late > [lindex $worst_insertion 0]} { set worst_insertion [list $late $clock] }
  if {$worst_skew eq "" || $skew > [lindex $worst_skew 0]} { set worst_skew [list $skew $clock] }
}
if {$worst_insertion eq ""} { fail "no clocked flop or SRAM pin" }

# Path-based skew between registers that talk, with CRPR, for reference
report_clock_skew -setup
report_clock_skew -hold

puts "FIGURE insertion_ps [lindex $worst_insertion 0] higher $corner [lindex $worst_insertion 1]"
puts "FIGURE skew_ps [lindex $worst_skew 0] higher $corner [lindex $worst_skew 1]"
set figure [format "%s: insertion at most %.1f ps (%s, limit %.0f), skew %.1f ps (%s, limit %.0f) over %d flop and %d SRAM clock pins; parasitics %s" \
  $corner [lindex $worst_insertion 0] [lindex $worst_insertion 1] $insertion_limit \
  [lindex $worst_skew 0] [lindex $worst_skew 1] $skew_limit $flops $srams $parasitics]
if {[llength $faults]} {
  puts [join [lrange $faults 0 19] \n]
  puts "$check: FAIL $figure"
  exit 1
}
puts "$check: PASS $figure"
