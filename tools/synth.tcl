# Synthesis of one level, run by the make include beside this script

set build_dir $::env(BUILD_DIR)
set top $::env(SYNTH_TOP)
file mkdir $build_dir

# Libraries
# The cell libraries come first because the first file sets the time unit (ps),
# and the register file's Liberty is in ns.
foreach library $::env(SYNTH_LIBS) {
  read_liberty $library
}
set_dont_use $::env(DONT_USE_CELLS)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Sources
set rtl_options [list -top $top -ignore_assertions]
foreach parameter $::env(SYNTH_PARAMS) {
  lappend rtl_options -parameter $parameter
}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_FILES)

# Registers
# Registers stay one to one with the RTL and hold its polarity, so that the
# equivalence and sign-off checks pair them by name. Constant and equal
# registers would otherwise be dropped or joined.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $::env(THREADS)

# Constraints
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Build
set stages $build_dir/synth_stages
file delete -force $stages
synthesize -effort $::env(SYNTH_EFFORT) -stages $stages

# Netlist and reports
write_netlist $build_dir/1_synth.v
file copy -force $::env(SDC_FILE) $build_dir/1_synth.sdc
write_register_record $build_dir/synth_registers.tsv
report_results > $build_dir/synth_results.txt
report_cell_usage -flat > $build_dir/synth_cells.txt
report_estimate -path_count 4 > $build_dir/synth_estimate.txt
report_checks -path_count 20 > $build_dir/synth_paths.txt
report_check_types > $build_dir/synth_limits.txt

# Cell counts
# Logic cells are the standard cells without buffers and tie cells, as the
# sign-off size check counts them.
array set count {all 0 macros 0 registers 0 buffers 0 ties 0 L 0 R 0 SL 0}
array set area {cells 0.0 macros 0.0}
set macro_names {}
set usage [open $build_dir/synth_cells.txt]
while {[gets $usage line] >= 0} {
  if {![regexp {^\s*(\d+)\s+([0-9.]+)\s+(\S+)\s*$} $line -> number cell_area cell] || $cell eq "cells"} {
    continue
  }
  incr count(all) $number
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $cell -> vt]} {
    incr count(macros) $number
    set area(macros) [expr {$area(macros) + $cell_area}]
    lappend macro_names "$number $cell"
    continue
  }
  incr count($vt) $number
  set area(cells) [expr {$area(cells) + $cell_area}]
  switch -glob -- $cell {
    DFF* - SDF* { incr count(registers) $number }
    BUF* - HB* { incr count(buffers) $number }
    TIE* { incr count(ties) $number }
  }
}
close $usage
set standard [expr {$count(all) - $count(macros)}]
if {$standard == 0} {
  error "no standard cells counted in $build_dir/synth_cells.txt"
}

set summary [open $build_dir/synth_summary.txt w]
puts $summary [format "%-24s %s" level $::env(LEVEL)]
puts $summary [format "%-24s %s" parameters [expr {[llength $::env(SYNTH_PARAMS)] ? $::env(SYNTH_PARAMS) : "RTL defaults"}]]
puts $summary [format "%-24s %s" threshold_voltages $::env(VT_LIST)]
puts $summary [format "%-24s %d" cells $count(all)]
puts $summary [format "%-24s %d" standard_cells $standard]
puts $summary [format "%-24s %d" logic_cells [expr {$standard - $count(buffers) - $count(ties)}]]
puts $summary [format "%-24s %d" registers $count(registers)]
puts $summary [format "%-24s %d" buffers $count(buffers)]
puts $summary [format "%-24s %d" ties $count(ties)]
puts $summary [format "%-24s %d (%s)" macros $count(macros) [join $macro_names ", "]]
puts $summary [format "%-24s %.1f" standard_cell_area_um2 $area(cells)]
puts $summary [format "%-24s %.1f" macro_area_um2 $area(macros)]
foreach vt {L R SL} name {LVT RVT SLVT} {
  puts $summary [format "%-24s %d (%.1f%%)" ${name}_cells $count($vt) [expr {100.0 * $count($vt) / $standard}]]
}
puts $summary [format "%-24s %.1f" worst_slack_ps [worst_slack]]
puts $summary [format "%-24s %.1f" total_negative_slack_ps [total_negative_slack]]
close $summary
