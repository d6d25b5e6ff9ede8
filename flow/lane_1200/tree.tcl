# Clock tree of the lane: the way up from a clock pin, and the tree report

proc is_repeater {inst} {
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    if {[$mterm getIoType] eq "INPUT"} { incr inputs }
    if {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
  }
  expr {$inputs == 1 && $outputs == 1 && ![[$inst getMaster] isSequential]}
}

proc is_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

# The clock gate nearest above a register, or none
proc gate_of {register} {
  set net [[$register findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[is_gate $inst]} { return $inst }
    if {![is_repeater $inst]} { return "" }
    set net [input_net $inst]
  }
  return ""
}

# Spare flops
# Each must sit on a leaf that a tree buffer drives with no gate above it, so
# that a metal-only fix needs neither a clock buffer nor an enable. The tree
# stage then keeps them as they are, like the other spares, and later stages
# find them so.
proc check_spare_flops {keep} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_g* [$inst getName]] || [$inst findITerm CLK] eq "NULL"} continue
    set net [[$inst findITerm CLK] getNet]
    set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
    if {$driver eq "" || ![is_repeater [$driver getInst]]} {
      fail "spare flop [$inst getName] is on a clock net that no tree buffer drives"
    }
    set gate [gate_of $inst]
    if {$gate ne ""} {
      fail "spare flop [$inst getName] is behind the clock gate [$gate getName]"
    }
    if {$keep} {
      $inst setDoNotTouch 1
    } elseif {![$inst isDoNotTouch]} {
      fail "spare flop [$inst getName] is not dont_touch"
    }
    puts "spare flop [$inst getName] on leaf [$net getName] of [[$driver getInst] getName]"
    incr count
  }
  if {$count != 24} { fail "$count spare flops found, not 24" }
}

# Banks against the registers' mean
# Each bank's clock must arrive before the mean, by at most a third of the
# period.
proc report_banks {} {
  set mean [mean_clock_arrival clk SS]
  set window [expr {[get_property [get_clocks clk] period] / 3.0}]
  set off {}
  foreach bank [sram_instances] {
    foreach pin {rclk wclk} {
      set name [$bank getName]/$pin
      set arrival [get_property [get_pins $name] arrival_max_rise]
      puts [format "bank %s: clock at %.1f ps, registers' mean %.1f ps, %.1f ps early (window %.1f ps)" \
        $name $arrival $mean [expr {$mean - $arrival}] $window]
      if {$arrival > $mean || $arrival < $mean - $window} { lappend off $name }
    }
  }
  if {[llength $off]} { puts "banks out of their window: $off" }
  set ::banks_off $off
}

# Clock gates against their registers' mean, with the enable's slack
proc report_gates {} {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [is_gate $inst] || [$inst findITerm CLK] eq "NULL"} continue
    set gate [gate_of $inst]
    if {$gate ne ""} { dict lappend registers [$gate getName] [$inst getName] }
  }
  set gates 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_gate $inst]} continue
    set name [$inst getName]
    incr gates
    if {![dict exists $registers $name]} {
      puts "gate $name: no registers behind it"
      continue
    }
    set sum 0.0
    set count 0
    foreach register [dict get $registers $name] {
      set sum [expr {$sum + [get_property [get_pins $register/CLK] arrival_max_rise]}]
      incr count
    }
    set mean [expr {$sum / $count}]
    set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
    set slack [get_property [get_pins $name/ENA] slack_max]
    puts [format "gate %s: clock at %.1f ps, its %d registers' mean %.1f ps, %.1f ps early, enable slack %+.1f ps" \
      $name $arrival $count $mean [expr {$mean - $arrival}] $slack]
  }
  puts "gates: $gates"
}

proc report_tree {stage} {
  report_gates
  report_banks
  report_hold_buffers $stage
}
