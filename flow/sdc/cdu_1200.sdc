# Constraints of the top cdu, 1.2 GHz grade, in ps and fF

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
  error "cdu_1200.sdc: mode '$mode' is neither func nor shift"
}

# Clocks
set period [expr {$mode eq "func" ? 833 : 10000}]
set register_period 10000
create_clock -name clk -period $period [get_ports clk]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test mode
if {$mode eq "func"} {
  # Functional mode: no scan shift, the clock gates follow their enables and
  # both resets go through their synchronizers.
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} else {
  # Scan shift: every flop shifts, the clock gates are open and test_mode
  # takes both reset synchronizers out of the way.
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# Drivers and loads
# Timing views are written with SDC_PORT_DRIVERS at 0. A driver on a clock port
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

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]
if {$mode eq "func"} {
  set particle_budget 500
  set current_budget 450
} else {
  set particle_budget [expr {0.4 * $period}]
  set current_budget [expr {0.4 * $period}]
}
set test_budget [expr {0.4 * $period}]
set register_budget [expr {0.4 * $register_period}]

# clk: particle port
set particle_inputs [get_ports {p_valid p_data[*]}]
set_input_delay {*}$outside -max $particle_budget $particle_inputs
set_input_delay {*}$outside -min 0 $particle_inputs
set_output_delay {*}$outside -max $particle_budget [get_ports p_ready]
set_output_delay {*}$outside -min 0 [get_ports p_ready]

# clk: current port
# c_ready is used unregistered. It loads the port register and reads the output
# FIFO in the cycle it arrives, which leaves it about 353 ps in func.
set current_outputs [get_ports {c_valid c_data[*]}]
set_input_delay {*}$outside -max $current_budget [get_ports c_ready]
set_input_delay {*}$outside -min 0 [get_ports c_ready]
set_output_delay {*}$outside -max $current_budget $current_outputs
set_output_delay {*}$outside -min 0 $current_outputs

# clk: scan chains 0 to 15
set clk_scan_inputs [delete_from_list [get_ports {scan_in[*]}] [get_ports {scan_in[16]}]]
set clk_scan_outputs [delete_from_list [get_ports {scan_out[*]}] [get_ports {scan_out[16]}]]
set_input_delay {*}$outside -max $test_budget $clk_scan_inputs
set_input_delay {*}$outside -min 0 $clk_scan_inputs
set_output_delay {*}$outside -max $test_budget $clk_scan_outputs
set_output_delay {*}$outside -min 0 $clk_scan_outputs

# clk: test controls
# scan_en and test_mode also reach reg_clk registers, but case analysis holds
# both in every mode, so one clock is enough for their budget.
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max $test_budget $test_controls
set_input_delay {*}$outside -min 0 $test_controls

# reg_clk: register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_outside -max $register_budget $register_inputs
set_input_delay {*}$register_outside -min 0 $register_inputs
set_output_delay {*}$register_outside -max $register_budget $register_outputs
set_output_delay {*}$register_outside -min 0 $register_outputs

# reg_clk: scan chain 16
set_input_delay {*}$register_outside -max $register_budget [get_ports {scan_in[16]}]
set_input_delay {*}$register_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$register_outside -max $register_budget [get_ports {scan_out[16]}]
set_output_delay {*}$register_outside -min 0 [get_ports {scan_out[16]}]

# Synchronizers and the registers sampled under the handshake
set register_port u_foot.u_register_port
set reset_sync [get_pins u_foot.u_reset_sync.meta*/D]
set register_reset_sync [get_pins u_foot.u_reg_reset_sync.meta*/D]
set request [get_cells $register_port.request_held*]
set request_sync [get_pins $register_port.u_request_sync.meta*/D]
set payload [get_cells $register_port.held_*]
set payload_sample [get_cells $register_port.access_*]
set acknowledge [get_cells $register_port.acknowledge*]
set acknowledge_sync [get_pins $register_port.u_acknowledge_sync.meta*/D]
set read_data [get_cells $register_port.read_data*]
set read_data_sample [get_cells $register_port.reg_rdata*]

# An empty list would drop its side of an exception and widen it to every path
# from or to the other side, so we stop here instead.
foreach group {reset_sync register_reset_sync request request_sync payload payload_sample
               acknowledge acknowledge_sync read_data read_data_sample} {
  if {[llength [set $group]] == 0} {
    error "cdu_1200.sdc: $group matches nothing in this netlist"
  }
}

# Resets
if {$mode eq "func"} {
  # rst_n is asynchronous at the pin and only feeds its synchronizer in func,
  # so we bound its wire instead of giving it an input delay.
  set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n] -to $reset_sync
  # The first stage may go metastable on rst_n, so it has no hold check.
  set_false_path -hold -from [get_ports rst_n] -to $reset_sync
  # reg_rst_n is asynchronous at the pin and only feeds its synchronizer in func,
  # so we bound its wire instead of giving it an input delay.
  set_max_delay 833 -ignore_clock_latency -from [get_ports reg_rst_n] -to $register_reset_sync
  # The first stage may go metastable on reg_rst_n, so it has no hold check.
  set_false_path -hold -from [get_ports reg_rst_n] -to $register_reset_sync
} else {
  # test_mode bypasses both synchronizers in scan shift, and the tester drives
  # each reset as an input of its own clock.
  set_input_delay {*}$outside -max $test_budget [get_ports rst_n]
  set_input_delay {*}$outside -min 0 [get_ports rst_n]
  set_input_delay {*}$register_outside -max $register_budget [get_ports reg_rst_n]
  set_input_delay {*}$register_outside -min 0 [get_ports reg_rst_n]
}

# Register handshake, reg_clk to clk
# The request is a level held through the handshake, so we bound its wire into
# the synchronizer to one clk period instead of timing it against clk.
set_max_delay 833 -ignore_clock_latency -from $request -to $request_sync
# The request synchronizer's first stage may go metastable, so it has no hold check.
set_false_path -hold -from $request -to $request_sync

# The payload registers load at the reg_clk edge that raises the request and
# hold until the acknowledge has returned. clk samples them only once the
# synchronized request is seen, so one clk period keeps them settled at least
# a clk period ahead of that sample.
set_max_delay 833 -ignore_clock_latency -from $payload -to $payload_sample
# The payload is stable whenever clk samples it, so it has no hold check.
set_false_path -hold -from $payload -to $payload_sample

# Register handshake, clk to reg_clk
# The acknowledge is a level held until the request falls, so we bound its wire
# into the synchronizer to one clk period instead of timing it against reg_clk.
set_max_delay 833 -ignore_clock_latency -from $acknowledge -to $acknowledge_sync
# The acknowledge synchronizer's first stage may go metastable, so it has no hold check.
set_false_path -hold -from $acknowledge -to $acknowledge_sync

# The read data is loaded at the clk edge that raises the acknowledge and holds
# until the next access. reg_clk takes it once the synchronized acknowledge is
# seen, two reg_clk periods later at the earliest, so one clk period is ample.
set_max_delay 833 -ignore_clock_latency -from $read_data -to $read_data_sample
# The read data is stable whenever reg_clk samples it, so it has no hold check.
set_false_path -hold -from $read_data -to $read_data_sample
