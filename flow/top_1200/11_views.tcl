source $::env(FLOW_DIR)/common.tcl

set view $::env(VIEW)
set level $::env(LEVEL)

# Kit and lane timing views of one corner, or of several as named corners
proc read_corner_views {corners} {
  global platform
  set lane_views [dict create SS $::env(LANE_LIB) TT $::env(LANE_LIB_TT) FF $::env(LANE_LIB_FF)]
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt {RVT LVT SLVT} {
      foreach group {AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz
                     SEQ_%_nldm_220123.lib SIMPLE_%_nldm_211120.lib.gz} {
        read_liberty {*}$option $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}_$corner] $group]
      }
    }
    read_liberty {*}$option [dict get $lane_views $corner]
  }
}

read_db $build_dir/10_final.odb

# Abstract
if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
  exit 0
}

# Constraints of one mode for hand-off
# The mean clock arrival is measured on the extracted wires at all three
# corners, so the reference register is the one nearest the mean at each.
# write_sdc names the first corner's library in every driving cell, which a
# session of another corner lacks, so the library is dropped from those lines.
if {$view in {func shift}} {
  set corners {SS TT FF}
  read_corner_views $corners
  foreach corner $corners {
    read_spef -corner $corner $build_dir/10_final.spef
  }
  read_constraints 1 $view
  check_constraints
  foreach clock {clk reg_clk} {
    foreach corner $corners {
      puts [format "%s %s: mean arrival %.1f ps" $clock $corner [mean_clock_arrival $clock $corner]]
    }
  }
  set file $build_dir/${level}_$view.sdc
  write_sdc $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
  if {[regexp -line {^source|at_mean_arrival|-library} $text]} {
    error "$file still depends on the session that wrote it"
  }
  exit 0
}

# Timing view of one corner, alone in its session, as for the lane. The ports
# get no driving cell, which the model would count into every arc. scan_en is
# freed as in the lane's views, so that the scan ports keep their arcs.
set corner [string toupper $view]
if {$corner ni {SS TT FF}} {
  error "no view $view"
}
read_corner_views $corner
set ::SDC_PORT_DRIVERS 0
read_constraints 1
check_constraints
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
write_sdc $build_dir/11_views_$view.sdc
set channel [open $build_dir/11_views_$view.sdc]
set text [read $channel]
close $channel
if {[regexp {set_driving_cell} $text]} {
  error "the constraints as read still set a driving cell"
}

read_spef $build_dir/10_final.spef
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${level}_$view -cell_name $level $build_dir/${level}_$view.lib
