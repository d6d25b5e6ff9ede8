source [file join [file dirname [info script]] common.tcl]

# Constraints of one mode for hand-off, as the routed lane resolves them. The
# mean clock arrival is measured on the extracted wires at all three corners,
# so the reference register is the one nearest the mean at each.
set mode $::env(VIEW_MODE)
if {$mode ni {func shift}} { fail "no mode $mode" }
set corners {SS TT FF}
load_stage 9_final $corners
foreach corner $corners {
  read_spef -corner $corner $build_dir/9_final.spef
}
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_constraints
check_constraints
foreach corner $corners {
  puts [format "clk %s: mean arrival %.1f ps" $corner [mean_clock_arrival clk $corner]]
}

# write_sdc names the first corner's library in every driving cell, which a
# session of another corner lacks, so the library is dropped from those lines.
set file $build_dir/${level}_$mode.sdc
write_sdc $file
set channel [open $file]
set text [read $channel]
close $channel
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
set channel [open $file w]
puts -nonewline $channel $text
close $channel
if {[regexp -line {^source|at_mean_arrival|-library} $text]} {
  fail "$file still depends on the session that wrote it"
}
