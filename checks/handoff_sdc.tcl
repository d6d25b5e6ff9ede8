# A hand-off constraint file, read alone with the hand-off netlist and parasitics

proc fail {message} {
  puts "handoff_sdc: FAIL $message"
  exit 1
}

foreach name {LEVEL NETLIST SPEF SDC LEFS LIBS} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
set sdc $::env(SDC)
foreach file [concat $::env(NETLIST) $::env(SPEF) $sdc $::env(LEFS) $::env(LIBS)] {
  if {![file readable $file] || [file size $file] == 0} { fail "missing or empty $file" }
}

# The file must stand alone: nothing sourced, and no call into the sign-off installation
set channel [open $sdc]
set text [read $channel]
close $channel
foreach {pattern what} {
  {^\s*source\M.*$} "a source line"
  {^.*(?:at_mean_arrival|mean_clock_arrival).*$} "a call of the mean-arrival helper"
  {^.*/opt/signoff.*$} "a path into the sign-off installation"
} {
  if {[regexp -line $pattern $text line]} { fail "$sdc has $what: [string trim $line]" }
}
if {[info commands at_mean_arrival] ne "" || [info commands mean_clock_arrival] ne ""} {
  fail "the helper is defined before the file is read"
}

foreach lef $::env(LEFS) { read_lef $lef }
foreach lib $::env(LIBS) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)

# Every warning while the file is read counts as a failure.
if {[catch {tee -quiet -variable messages [list read_sdc $sdc]} message]} {
  fail "reading $sdc: $message"
}
puts -nonewline $messages
set warnings [regexp -all -line -inline {^\[(?:WARNING|ERROR).*$} $messages]
if {[llength $warnings]} { fail "[llength $warnings] warnings reading $sdc, first: [lindex $warnings 0]" }
if {[llength [all_clocks]] == 0} { fail "$sdc creates no clock" }

# Parasitics of the same netlist. A driver may go without them only where
# nothing loads its net, or the names of the two files disagree.
read_spef $::env(SPEF)
tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.\n((?:[ \t]+\S+\n)*)} $annotation -> unannotated listed]} {
  fail "cannot read the parasitic annotation report"
}
set drivers [regexp -all -inline {\S+} $listed]
if {[llength $drivers] != $unannotated} { fail "the annotation report lists [llength $drivers] of $unannotated drivers" }
# An unconnected pin gives the timer's null object in place of a net.
foreach name $drivers {
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net eq "" || $net eq "NULL"} continue
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction==input"] \
    [get_ports -quiet -of_objects $net -filter "direction==output"]]
  if {[llength $loads]} { fail "$name drives [llength $loads] loads without parasitics" }
}
puts "handoff_sdc: $unannotated drivers without parasitics, none of them with a load"

set inputs [llength [all_inputs]]
set outputs [llength [all_outputs]]
puts [format "handoff_sdc: PASS %s, %d clocks, %d inputs, %d outputs, worst setup %.1f ps, worst hold %.1f ps" \
  [file tail $sdc] [llength [all_clocks]] $inputs $outputs [worst_slack -max] [worst_slack -min]]
