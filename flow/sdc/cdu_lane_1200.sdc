# Constraints of the lane cdu_lane, 1.2 GHz grade, in ps and fF

# Mode
# SIGNOFF_MODE picks the mode, as a Tcl variable or from the environment. The flow
# reads this same file without it, so func is the default.
set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "cdu_lane_1200.sdc: mode '$mode' is neither func nor shift"
}

# Clock
set period [expr {$mode eq "func" ? 833 : 10000}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register file's Liberty is one typical view, used at every corner, so its
# own derate is twice that of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Test mode
if {$mode eq "func"} {
  # Functional mode: no scan shift, and the clock gates follow their enables.
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} else {
  # Scan shift: every flop shifts, and test_mode holds the clock gates open.
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# Drivers and loads
# Timing views are written with SDC_PORT_DRIVERS at 0. A driver on the clock port
# would otherwise go into every arc of the view.
set port_drivers 1
if {[info exists ::SDC_PORT_DRIVERS]} {
  set port_drivers $::SDC_PORT_DRIVERS
} elseif {[info exists ::env(SDC_PORT_DRIVERS)]} {
  set port_drivers $::env(SDC_PORT_DRIVERS)
}
if {$port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Ports against the mean clock arrival
# Every input is captured near its pin and every output leaves a register, so
# one budget holds for all of them, in each of the eight places of the lane.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
# Outputs get the larger share outside, because cur_valid is the enable of the
# pair station's clock gate: 513 ps outside, and up to 553 ps once the gate
# takes the clock 40 ps early, against 273 ps for the slowest input, in
# release 1.3's flat timing at 833 ps.
if {$mode eq "func"} {
  set input_budget 430
  set output_budget 600
} else {
  set input_budget [expr {0.4 * $period}]
  set output_budget [expr {0.4 * $period}]
}
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $input_budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $output_budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
