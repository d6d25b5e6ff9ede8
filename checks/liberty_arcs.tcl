# Port arcs of the top, timed from its Liberty view or flat from both levels

proc fail {message} {
  puts "liberty_arcs: FAIL $message"
  exit 1
}

foreach name {SIDE CORNER PLATFORM_DIR OUTPUT} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
set side $::env(SIDE)
set corner [string toupper $::env(CORNER)]
set platform $::env(PLATFORM_DIR)
if {$corner ni {SS TT FF}} { fail "no corner $corner" }

proc need {names} {
  foreach name $names {
    if {![info exists ::env($name)]} { fail "$name is not set" }
    if {![file readable $::env($name)] || [file size $::env($name)] == 0} { fail "missing or empty $::env($name)" }
  }
}

# Flat: both routed netlists with their parasitics, the lane's once for each
# instance, and the derates of the constraints
if {$side eq "flat"} {
  need {TOP_NETLIST TOP_SPEF LANE_NETLIST LANE_SPEF}
  foreach vt {RVT LVT SLVT} {
    foreach {group date} {INVBUF 220122 AO 211120 OA 211120 SIMPLE 211120} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
  read_verilog $::env(LANE_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design cdu
  read_spef $::env(TOP_SPEF)
  set lanes [get_cells -quiet u_lane*]
  if {[llength $lanes] != 8} { fail "found [llength $lanes] lanes in $::env(TOP_NETLIST)" }
  foreach lane $lanes {
    read_spef -path [get_full_name $lane] $::env(LANE_SPEF)
  }
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Liberty: the view as one cell, its ports wired straight to a wrapper's ports
} elseif {$side eq "liberty"} {
  need {TOP_LEF TOP_LIB WORK}
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $::env(TOP_LEF)
  read_liberty $::env(TOP_LIB)
  set master [[ord::get_db] findMaster cdu]
  if {$master eq "NULL"} { fail "no cdu in $::env(TOP_LEF)" }
  set widths [dict create]
  set directions [dict create]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    set index -1
    regexp {^(.+)\[(\d+)\]$} $name -> name index
    if {![dict exists $widths $name] || $index + 1 > [dict get $widths $name]} {
      dict set widths $name [expr {$index + 1}]
    }
    dict set directions $name [string tolower [$mterm getIoType]]
  }
  set wrapper $::env(WORK)/cdu_probe_[string tolower $corner].v
  set channel [open $wrapper w]
  puts $channel "module cdu_probe ([join [dict keys $widths] {, }]);"
  dict for {name width} $widths {
    set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
    puts $channel "  [dict get $directions $name] $range$name;"
  }
  set connections [lmap name [dict keys $widths] { format ".%s(%s)" $name $name }]
  puts $channel "  cdu u_cdu ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design cdu_probe
} else {
  fail "no side $side"
}

# Probe constraints
# Ports are driven with no slew and meet their edge at 0 ps, and outputs see
# 5 fF, so that a check reads as the time before the edge at the clock pin
# and a delay as the time after it.
set periods [dict create clk 1000.0 reg_clk 10000.0]
dict for {clock period} $periods {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_load 5 [all_outputs]

set arcs {
  p_data[0]    input  clk
  c_ready      input  clk
  c_data[0]    output clk
  reg_wdata[0] input  reg_clk
  reg_rdata[0] output reg_clk
}
foreach {port direction clock} $arcs {
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock [get_ports $port]
  } else {
    set_output_delay 0 -clock $clock [get_ports $port]
  }
}

# Measurement
# A check is the period less the setup slack, or the hold slack negated. A
# delay is the period less the setup slack, or the hold slack itself.
proc worst_path {delay direction port} {
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set ends [find_timing_paths $option [get_ports $port] -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} { return "" }
  return [lindex $ends 0]
}

proc measure {} {
  global arcs periods corner
  set values {}
  foreach {port direction clock} $arcs {
    set period [dict get $periods $clock]
    foreach delay {max min} {
      set end [worst_path $delay $direction $port]
      if {$end eq ""} { fail "no $delay path at $port" }
      set slack [get_property $end slack]
      if {![string is double -strict $slack]} { fail "no slack at $port ($slack)" }
      if {$direction eq "input"} {
        set kind [expr {$delay eq "max" ? "setup" : "hold"}]
        set value [expr {$delay eq "max" ? $period - $slack : -$slack}]
      } else {
        set kind [expr {$delay eq "max" ? "delay_max" : "delay_min"}]
        set value [expr {$delay eq "max" ? $period - $slack : $slack}]
      }
      lappend values [list $port $kind $clock $corner [format %.1f $value]]
    }
  }
  return $values
}

# The view's delay arcs hold no derate, so the Liberty side is timed once
# more with the constraints' 5% on cell delays, as a chip timer would. Its
# checks are left alone, since the derate does not reach them.
set lines [measure]
if {$side eq "liberty"} {
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set lines [lmap line $lines derated [measure] { list {*}$line [lindex $derated end] }]
}
set channel [open $::env(OUTPUT) w]
foreach line $lines {
  puts "ARC [join $line]"
  puts $channel [join $line]
}
close $channel
puts "liberty_arcs: PASS $side $corner, [llength $lines] arcs"
