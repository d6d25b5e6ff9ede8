# Repair in the grade's order, shared by the stages behind the tree

# Hold keeps 10 ps in hand, since the top's flat timing reads a lane's hold 4
# to 6 ps worse than the lane alone.
set hold_margin 10
set hold_allowance 1440

# The place-and-route tool's own options for the steps below, where it has
# them: slvt for the SLVT swaps, small for the ECO's setup repair, hold for
# every hold repair. tools/ names them.
set repair_options [dict create slvt {} small {} hold {}]
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}

# Threshold swaps between LVT and RVT first, then SLVT while a path still
# misses, then sizing and buffers with SLVT barred again. Flops stay LVT.
# Options for the last step, such as those that keep an ECO small, pass through.
proc repair_setup_in_order {{options {}}} {
  repair_timing -setup -sequence vt_swap
  if {[worst_slack -max] < 0} {
    free_slvt_swaps
    repair_timing -setup -sequence vt_swap {*}[dict get $::repair_options slvt]
    bar_slvt
  }
  if {[worst_slack -max] < 0} {
    repair_timing -setup {*}$options
  }
}

proc repair_hold {{margin {}}} {
  if {$margin eq ""} { set margin $::hold_margin }
  repair_timing -hold -hold_margin $margin {*}[dict get $::repair_options hold]
}

# Hold buffers of every stage so far, by the name that hold repair gives them
proc hold_buffers {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} { incr count }
  }
  return $count
}

proc report_hold_buffers {stage} {
  puts [format "%s: hold buffers %d of the allowance of %d" $stage [hold_buffers] $::hold_allowance]
}

# Setup, hold and limits in one line each, for the stage reports
proc report_figures {label} {
  puts [format "%s: setup SS wns %+.1f ps tns %.1f ps, %d endpoints failing" $label \
    [worst_slack -max -corner SS] [total_negative_slack -max] [sta::endpoint_violation_count max]]
  puts [format "%s: hold FF wns %+.1f ps, %d endpoints failing" $label \
    [worst_slack -min -corner FF] [sta::endpoint_violation_count min]]
  puts [format "%s: limits %d slew, %d capacitance, %d fanout" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}
