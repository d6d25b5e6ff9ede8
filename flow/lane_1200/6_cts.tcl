source [file join [file dirname [info script]] common.tcl]
source $flow_dir/repair.tcl
source $flow_dir/tree.tcl

load_stage 5_dpl {SS FF}
set_layout_rules
read_constraints
check_constraints

# The tree's wires run on M5, not at the platform's average clock wire.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# The banks' clock pins leave the tree builder, which would give them leaf
# buffers of their own, and hang on the register tree afterwards.
set bank_roots {}
foreach bank [sram_instances] {
  foreach pin {rclk wclk} {
    set iterm [$bank findITerm $pin]
    dict set bank_roots [$bank getName] [$iterm getNet]
    $iterm disconnect
  }
}

# LVT buffers. The builder spends skew on timing unless -max_skew bounds it,
# and the port registers must stay near the mean.
clock_tree_synthesis -no_inverters -max_skew 30 -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Registers that write a bank's inputs, through buffers and inverters
proc bank_registers {bank} {
  set found {}
  foreach iterm [$bank getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    for {set step 0} {$step < 8} {incr step} {
      set driver [driver_of $net]
      if {$driver eq ""} break
      set inst [$driver getInst]
      if {[[$inst getMaster] isSequential]} { lappend found $inst; break }
      if {![is_repeater $inst]} break
      set net [input_net $inst]
    }
  }
  lsort -unique $found
}

# Up the tree from a register to the net that feeds its first clock gate,
# or to the root where no gate stands between
proc ungated_source {register} {
  set net [[$register findITerm CLK] getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} { return $net }
    set inst [$driver getInst]
    if {[is_gate $inst]} { return [[$inst findITerm CLK] getNet] }
    if {![is_repeater $inst]} { return $net }
    set net [input_net $inst]
  }
}

# The gate's input net must come from the bank's own clock net through
# buffers alone, or the bank would see another clock.
proc reaches {net root} {
  while {$net ne $root} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_repeater [$driver getInst]]} { return 0 }
    set net [input_net [$driver getInst]]
  }
  return 1
}

# Each bank's clock pins hang, behind a buffer of their own, on the net that
# feeds its registers' clock gate, so the bank takes the clock early. Its
# inputs' hold and its read path gain from that, while its inputs' setup has
# most of the cycle to spare.
set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set index 0
foreach bank [sram_instances] {
  set votes {}
  foreach register [bank_registers $bank] { dict incr votes [ungated_source $register] }
  if {![dict size $votes]} { fail "no registers found for [$bank getName]" }
  set source [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
  if {![reaches $source [dict get $bank_roots [$bank getName]]]} {
    fail "[$source getName] does not come from the clock of [$bank getName]"
  }
  set net [odb::dbNet_create $block bank_clock_$index]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $buffer_master bank_clock_buffer_$index]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  foreach pin {rclk wclk} { [$bank findITerm $pin] connect $net }
  set box [$bank getBBox]
  $buffer setLocation [expr {[$box xMin] - [ord::microns_to_dbu 3.0]}] [expr {[$box yMin] - [ord::microns_to_dbu 2.0]}]
  $buffer setPlacementStatus PLACED
  puts "[$bank getName] clocked from [$source getName]"
  incr index
}
detailed_placement
check_spare_flops 1

# The constraints again, with the tree built
set ::clock_tree_built 1
read_constraints
check_constraints
time_scan_paths

estimate_parasitics -placement
report_clock_skew
report_clock_latency
tee -file $build_dir/6_cts_tree_before_repair.rpt {report_tree 6_cts}

repair_setup_in_order

# Hold is repaired here only where it fails, and the margin is kept from the
# global routes on. The routes move hold by up to 8 ps against the
# placement's estimate, so ends padded to the margin here were padded again.
repair_hold 0
detailed_placement
check_placement -verbose

connect_supplies
check_supply_grid

estimate_parasitics -placement
report_stage 6_cts
report_clock_skew
report_clock_latency
tee -file $build_dir/6_cts_tree.rpt {report_tree 6_cts}
if {[llength $::banks_off]} { fail "banks clocked out of their window: $::banks_off" }
save_stage 6_cts
