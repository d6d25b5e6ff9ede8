# Each lane's port budgets against flat timing, one corner and mode a session

set check port_budgets
source [file join [file dirname [info script]] flat_setup.tcl]
foreach name {OUTPUT LANE_SDC} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}

# Budgets as the lane's own constraints set them
# The file is run in an interpreter of its own, where every timing command but
# those that carry a budget is a no-op, so the figures follow the file. Ports
# are not told apart there, so two different budgets for one direction stop
# the check rather than leave one of them unread.
set sandbox [interp create]
$sandbox eval {
  set budgets {}
  proc unknown {args} { return "" }
  proc source {args} { return "" }
  proc at_mean_arrival {clock} { return [list -clock $clock] }
  proc create_clock {args} {
    global budgets
    dict set budgets period [lindex $args [expr {[lsearch $args -period] + 1}]]
  }
  proc set_clock_uncertainty {args} {
    global budgets
    foreach kind {setup hold} {
      set at [lsearch $args -$kind]
      if {$at >= 0} { dict set budgets uncertainty_$kind [lindex $args [expr {$at + 1}]] }
    }
  }
  proc delay {direction args} {
    global budgets
    foreach kind {max min} {
      set at [lsearch $args -$kind]
      if {$at < 0} continue
      set value [lindex $args [expr {$at + 1}]]
      if {[dict exists $budgets ${direction}_$kind] && [dict get $budgets ${direction}_$kind] != $value} {
        error "two budgets for -$kind $direction"
      }
      dict set budgets ${direction}_$kind $value
    }
  }
  proc set_input_delay {args} { delay in {*}$args }
  proc set_output_delay {args} { delay out {*}$args }
}
$sandbox eval [list set ::SIGNOFF_MODE $mode]
set channel [open $::env(LANE_SDC)]
if {[catch {$sandbox eval [read $channel]} message]} { fail "reading $::env(LANE_SDC): $message" }
close $channel
set budgets [$sandbox eval {set budgets}]
interp delete $sandbox
foreach key {period uncertainty_setup uncertainty_hold in_max in_min out_max out_min} {
  if {![dict exists $budgets $key] || ![string is double -strict [dict get $budgets $key]]} {
    fail "no $key in $::env(LANE_SDC) for mode $mode"
  }
}
set period [get_property [get_clocks clk] period]
if {abs($period - [dict get $budgets period]) > 0.01} {
  fail "clk has a period of $period ps flat and [dict get $budgets period] ps in the lane's constraints"
}

# Clock arrival at each lane's flops, late and early
# Banks and clock gates are left out, as the lane's constraints leave them out.
set sums [dict create]
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {![regexp {^(u_lane\d)/} $name -> lane]} continue
  if {![regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    fail "$name has no clock arrival"
  }
  if {![dict exists $sums $lane]} { dict set sums $lane {0 0.0 0.0} }
  lassign [dict get $sums $lane] count late_sum early_sum
  dict set sums $lane [list [incr count] [expr {$late_sum + $late}] [expr {$early_sum + $early}]]
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

proc extreme {pick values} {
  set found {}
  foreach value $values {
    if {![finite $value]} continue
    if {$found eq "" || ($pick eq "max" ? $value > $found : $value < $found)} { set found $value }
  }
  return $found
}

# Far end of the worst path through a pin
proc far_end {pin kind side} {
  set ends [find_timing_paths -path_delay $kind -through $pin -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} { return "" }
  return [get_full_name [get_property [lindex $ends 0] $side]]
}

# What the outside of the lane takes of each budget, pin by pin
# An input's figure is its arrival after the mean. An output's figure is the
# output delay that the flat required time stands for, against the same mean.
proc pin_figures {pin direction late_mean early_mean} {
  global period budgets
  foreach kind {max min} {
    foreach edge {rise fall} {
      set arrival($kind,$edge) [get_property $pin arrival_${kind}_$edge]
      set slack($kind,$edge) [get_property $pin slack_${kind}_$edge]
    }
  }
  if {$direction eq "input"} {
    set late [extreme max [list $arrival(max,rise) $arrival(max,fall)]]
    set early [extreme min [list $arrival(min,rise) $arrival(min,fall)]]
    if {$late ne ""} { set late [expr {$late - $late_mean}] }
    if {$early ne ""} { set early [expr {$early - $early_mean}] }
  } else {
    set required_max {}
    set required_min {}
    foreach edge {rise fall} {
      if {[finite $arrival(max,$edge)] && [finite $slack(max,$edge)]} {
        lappend required_max [expr {$arrival(max,$edge) + $slack(max,$edge)}]
      }
      if {[finite $arrival(min,$edge)] && [finite $slack(min,$edge)]} {
        lappend required_min [expr {$arrival(min,$edge) - $slack(min,$edge)}]
      }
    }
    set late [extreme min $required_max]
    set early [extreme max $required_min]
    if {$late ne ""} {
      set late [expr {$period + $early_mean - [dict get $budgets uncertainty_setup] - $late}]
    }
    if {$early ne ""} {
      set early [expr {$late_mean + [dict get $budgets uncertainty_hold] - $early}]
    }
  }
  return [list $late $early]
}

# scan_en and test_mode are held by case analysis in both modes.
set held {scan_en test_mode}
set output [open $::env(OUTPUT) w]
puts $output [join [list budgets mode=$mode corner=$corner {*}[lmap {key value} $budgets {string cat $key=$value}]] \t]
set faults {}
set worst_late {}
set worst_early {}
foreach lane $lanes {
  if {![dict exists $sums $lane]} { fail "no flop of $lane has a clock" }
  lassign [dict get $sums $lane] count late_sum early_sum
  set late_mean [expr {$late_sum / $count}]
  set early_mean [expr {$early_sum / $count}]
  puts $output [format "mean\tlane=%s\tcorner=%s\tmode=%s\tflops=%d\tlate=%.1f\tearly=%.1f" \
    $lane $corner $mode $count $late_mean $early_mean]

  set groups [dict create]
  foreach pin [get_pins $lane/*] {
    set name [file tail [get_full_name $pin]]
    if {$name eq "clk"} continue
    regsub {\[\d+\]$} $name {} group
    dict lappend groups $group $pin
  }
  foreach group [lsort [dict keys $groups]] {
    set pins [dict get $groups $group]
    set direction [get_property [lindex $pins 0] direction]
    set side [expr {$direction eq "input" ? "in" : "out"}]
    set late_budget [dict get $budgets ${side}_max]
    set early_budget [dict get $budgets ${side}_min]
    set late {}
    set early {}
    set untimed 0
    foreach pin $pins {
      lassign [pin_figures $pin $direction $late_mean $early_mean] pin_late pin_early
      if {$pin_late eq "" || $pin_early eq ""} { incr untimed }
      if {$pin_late ne "" && ($late eq "" || $pin_late > [lindex $late 0])} { set late [list $pin_late $pin] }
      if {$pin_early ne "" && ($early eq "" || $pin_early < [lindex $early 0])} { set early [list $pin_early $pin] }
    }
    set fields [list lane=$lane group=$group direction=$side pins=[llength $pins] corner=$corner mode=$mode \
      late_budget=$late_budget early_budget=$early_budget untimed=$untimed]
    if {$untimed && $group ni $held} { lappend faults "$lane $group: $untimed of [llength $pins] pins not timed" }
    if {$late eq "" || $early eq ""} {
      puts $output [join [list budget {*}$fields timed=no] \t]
      continue
    }
    set far [expr {$side eq "in" ? "startpoint" : "endpoint"}]
    lassign $late late_used late_pin
    lassign $early early_used early_pin
    set late_margin [expr {$late_budget - $late_used}]
    set early_margin [expr {$early_used - $early_budget}]
    set late_slack [extreme min [list [get_property $late_pin slack_max_rise] [get_property $late_pin slack_max_fall]]]
    set early_slack [extreme min [list [get_property $early_pin slack_min_rise] [get_property $early_pin slack_min_fall]]]
    lappend fields timed=yes late_used=[format %.1f $late_used] late_margin=[format %.1f $late_margin] \
      late_slack=[format %.1f $late_slack] late_pin=[file tail [get_full_name $late_pin]] \
      late_end=[far_end $late_pin max $far] \
      early_used=[format %.1f $early_used] early_margin=[format %.1f $early_margin] \
      early_slack=[format %.1f $early_slack] early_pin=[file tail [get_full_name $early_pin]] \
      early_end=[far_end $early_pin min $far]
    puts $output [join [list budget {*}$fields] \t]

    # Setup is judged at SS, hold at FF.
    if {$corner eq "SS"} {
      if {$late_margin < 0} { lappend faults [format "%s %s uses %.1f ps of %s ps late" $lane $group $late_used $late_budget] }
      if {$worst_late eq "" || $late_margin < [lindex $worst_late 0]} { set worst_late [list $late_margin "$lane $group"] }
    } else {
      if {$early_margin < 0} { lappend faults [format "%s %s arrives %.1f ps early of %s ps" $lane $group $early_used $early_budget] }
      if {$worst_early eq "" || $early_margin < [lindex $worst_early 0]} { set worst_early [list $early_margin "$lane $group"] }
    }
  }
}
close $output

if {$corner eq "SS"} {
  lassign [list late $worst_late] label worst
} else {
  lassign [list early $worst_early] label worst
}
if {$worst eq ""} { fail "$corner $mode: no port group was timed" }
set figure [format "%s %s: least %s margin %.1f ps (%s) over 8 lanes; parasitics %s" \
  $corner $mode $label [lindex $worst 0] [lindex $worst 1] $parasitics]
if {[llength $faults]} {
  puts [join [lrange $faults 0 19] \n]
  puts "$check: FAIL $figure"
  exit 1
}
puts "$check: PASS $figure"
