# Setup and hold across each lane's boundary, timed flat

set check flat_timing
source [file join [file dirname [info script]] flat_setup.tcl]
if {![info exists ::env(REPORT)]} { fail "REPORT is not set" }
set report $::env(REPORT)

proc worst_of {ends} {
  set worst {}
  foreach end $ends {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} { set worst $end }
  }
  return $worst
}

proc worst_through {delay pins} {
  worst_of [find_timing_paths -path_delay $delay -through $pins -group_path_count 1 -endpoint_path_count 1]
}

proc worst_between {delay registers} {
  set end [worst_of [find_timing_paths -path_delay $delay -from $registers -to $registers \
    -group_path_count 1 -endpoint_path_count 1]]
  if {$end eq ""} { fail "no $delay path between registers" }
  get_property $end slack
}

proc describe {end} {
  if {$end eq ""} { return [list "" "no path"] }
  set slack [get_property $end slack]
  return [list $slack [format "%8.1f ps  %s -> %s" $slack \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]]
}

# Worst paths into and out of each lane
set channel [open $report w]
puts $channel "Flat timing, corner $corner, mode $mode, parasitics: $parasitics\n"
set faults {}
set worst_setup {}
set worst_hold {}
set paths 0
foreach lane $lanes {
  set inputs [get_pins $lane/* -filter "direction==input"]
  set inputs [lsearch -all -inline -not -glob [lmap pin $inputs {get_full_name $pin}] $lane/clk]
  set outputs [lmap pin [get_pins $lane/* -filter "direction==output"] {get_full_name $pin}]
  foreach {side pins} [list into $inputs out_of $outputs] {
    foreach {kind label} {max setup min hold} {
      set end [worst_through $kind [get_pins $pins]]
      lassign [describe $end] slack text
      puts [format "%-8s %-7s %-6s %s" $lane [string map {_ " "} $side] $label $text]
      puts $channel [format "%s, paths %s the lane, %s: %s" $lane [string map {_ " "} $side] $label $text]
      if {$slack eq ""} {
        lappend faults "$lane: no $label path [string map {_ " "} $side] the lane"
        continue
      }
      incr paths
      if {$slack < 0} { lappend faults "$lane [string map {_ " "} $side] $label [format %.1f $slack] ps" }
      set worst_var [expr {$label eq "setup" ? "worst_setup" : "worst_hold"}]
      if {[set $worst_var] eq "" || $slack < [lindex [set $worst_var] 0]} {
        set $worst_var [list $slack $lane]
      }
      report_checks -path_delay $kind -through [get_pins $pins] -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 1 >> $report
    }
  }
}
close $channel
if {$worst_setup eq "" || $worst_hold eq ""} { fail "no timed path crosses a lane boundary" }

# Register to register over the whole flat design
# Paths from and to the top's ports are left to sign-off. Their budgets count
# from the mean clock arrival at the registers, which takes in every lane
# register once the levels are flat, so here they would be timed against
# another reference. We show their worst slack without judging it.
set registers [all_registers]
set flat_setup [worst_between max $registers]
set flat_hold [worst_between min $registers]
if {$flat_setup < 0} { lappend faults [format "flat setup %.1f ps" $flat_setup] }
if {$flat_hold < 0} { lappend faults [format "flat hold %.1f ps" $flat_hold] }
puts [format "%s: ports, not judged here: setup %.1f ps, hold %.1f ps" $check [worst_slack -max] [worst_slack -min]]

set figure [format "%s %s: boundary setup %.1f ps (%s), hold %.1f ps (%s) over %d worst paths of 8 lanes; register to register setup %.1f ps, hold %.1f ps; parasitics %s" \
  $corner $mode [lindex $worst_setup 0] [lindex $worst_setup 1] [lindex $worst_hold 0] [lindex $worst_hold 1] \
  $paths $flat_setup $flat_hold $parasitics]
puts "FIGURE boundary_setup_ps [lindex $worst_setup 0] lower $corner $mode [lindex $worst_setup 1]"
puts "FIGURE boundary_hold_ps [lindex $worst_hold 0] lower $corner $mode [lindex $worst_hold 1]"
puts "FIGURE register_setup_ps $flat_setup lower $corner $mode"
puts "FIGURE register_hold_ps $flat_hold lower $corner $mode"
if {[llength $faults]} {
  puts [join [lrange $faults 0 19] \n]
  puts "$check: FAIL $figure"
  exit 1
}
puts "$check: PASS $figure"
