# Spare stage 2: the spare groups enter the released routed database

source $::env(FLOW_DIR)/common.tcl

eco2_load $::env(START_DB) {SS FF} 1
foreach corner {SS FF} {
  read_spef -corner $corner $::env(START_SPEF)
}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $eco_dir/spares.tcl

# Fill gives way, and is placed again after routing.
remove_fillers

# Cells and tie nets
# Each group starts as a tight block of cells around its centre. The
# legalizer then spreads them over the free sites nearest to it.
set spare_cells {}
foreach {group region x y} $spare_groups {
  set members {}
  lassign $spare_tie tie_master tie_count
  set ties {}
  for {set k 1} {$k <= $tie_count} {incr k} {
    lappend members ${group}_tie_$k $tie_master
  }
  foreach {kind master count} $spare_mix {
    for {set k 1} {$k <= $count} {incr k} {
      lappend members ${group}_${kind}_$k $master
    }
  }
  set index 0
  set group_cells {}
  foreach {name master_name} $members {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "no master $master_name" }
    set inst [odb::dbInst_create $block $master $name]
    set column [expr {$index % 5 - 2}]
    set row [expr {$index / 5 - 2}]
    $inst setOrient R0
    $inst setLocation [expr {round(($x + 1.3 * $column) * $dbu)}] [expr {round(($y + 0.54 * $row) * $dbu)}]
    $inst setPlacementStatus PLACED
    lappend group_cells $inst
    incr index
  }

  # The ties share the group's inputs in turn.
  set tie_nets {}
  for {set k 1} {$k <= $tie_count} {incr k} {
    set net [odb::dbNet_create $block ${group}_low_$k]
    [[$block findInst ${group}_tie_$k] findITerm L] connect $net
    lappend tie_nets $net
  }
  set next 0
  foreach inst $group_cells {
    if {[string match *_tie_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
      if {[$mterm getName] eq "CLK"} continue
      $iterm connect [lindex $tie_nets [expr {$next % $tie_count}]]
      incr next
    }
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
  lappend spare_cells {*}$group_cells
}

# Legalization
# Every released cell is locked, so only the spares move to free sites.
set locked {}
foreach inst [$block getInsts] {
  if {[string match spare_g* [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Clocks of the spare flops
# A spare flop joins the ungated leaf net with the sink nearest to it, so that
# a metal-only fix needs no clock buffer and no gate's enable.
proc ungated_from_port {net port} {
  set seen 0
  while {$seen < 32} {
    incr seen
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} { return 1 }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return 0 }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} { return 0 }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set input $iterm }
    }
    if {$input eq "" || [$input getNet] eq "NULL"} { return 0 }
    set net [$input getNet]
  }
  return 0
}

# A spare flop's load makes its leaf a little later, by about 0.1 ps for each
# um of wire. The registers that capture from the level's inputs or launch to
# its outputs are timed against the ports' budgets with the least hold margin,
# so a leaf that clocks any of them counts as 15 um farther away. A leaf whose
# registers capture with less than 15 ps of hold, or launch with less than
# 50 ps of setup, counts as farther away by 4 um for each ps short.
set port_penalty 15.0
set hold_floor 15.0
set setup_floor 50.0
set um_per_ps 4.0
# Registers at the ports are found through the buffers and inverters between
# a port and a register's data pin.
proc port_registers {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} continue
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list $net]
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {$input != [$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[string match SDFH* $master]} {
            if {[[$iterm getMTerm] getName] in {D QN}} {
              dict set found [$inst getName] 1
            }
          } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            foreach other [$inst getITerms] {
              if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] eq "SIGNAL"
                  && $input == [$other isOutputSignal]} {
                lappend next [$other getNet]
              }
            }
          }
        }
      }
      set nets $next
    }
  }
  return $found
}
set port_registers [port_registers]
puts "[dict size $port_registers] registers at the ports"

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
        && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks $iterm
    }
  }
  if {![llength $sinks]} continue
  if {![ungated_from_port $net clk]} continue
  set hold 1e9
  set setup 1e9
  set at_ports 0
  foreach sink $sinks {
    set name [[$sink getInst] getName]
    if {[dict exists $port_registers $name]} { incr at_ports }
    foreach pin {D SI} {
      set slack [get_property [get_pins $name/$pin] slack_min]
      if {$slack ne "" && $slack < $hold} { set hold $slack }
    }
    set slack [get_property [get_pins $name/QN] slack_max]
    if {$slack ne "" && $slack < $setup} { set setup $slack }
  }
  set penalty [expr {$um_per_ps * (max(0.0, $hold_floor - $hold) + max(0.0, $setup_floor - $setup))
    + ($at_ports ? $port_penalty : 0.0)}]
  puts [format "leaf %s: %d flops, %d at the ports, hold %.1f ps, setup from it %.1f ps, counts %.1f um farther" \
    [$net getName] [llength $sinks] $at_ports $hold $setup $penalty]
  lappend leaves $net $sinks [expr {round($penalty * $dbu)}]
}
puts "[expr {[llength $leaves] / 3}] ungated leaf nets"
if {![llength $leaves]} { error "no ungated leaf net for the spare flops" }

# The flops of a group join one leaf, and a leaf takes the flops of two
# groups at most, so that no leaf carries a long tail of spare wire.
set touched {}
set clock_lines {}
set taken [dict create]
foreach {group region x y} $spare_groups {
  set flops {}
  foreach inst $spare_cells {
    if {[string match ${group}_* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
      lappend flops $inst
    }
  }
  if {![llength $flops]} continue
  set best ""
  foreach {net sinks penalty} $leaves {
    if {[dict exists $taken [$net getName]] && [dict get $taken [$net getName]] >= 2} continue
    foreach sink $sinks {
      lassign [[$sink getInst] getLocation] sink_x sink_y
      set distance 0
      foreach flop $flops {
        lassign [$flop getLocation] flop_x flop_y
        set distance [expr {max($distance, abs($sink_x - $flop_x) + abs($sink_y - $flop_y))}]
      }
      if {$best eq "" || $distance + $penalty < $best_cost} {
        set best $net
        set best_cost [expr {$distance + $penalty}]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} { error "no leaf left for the flops of $group" }
  dict incr taken [$best getName]
  foreach flop $flops {
    [$flop findITerm CLK] connect $best
    lappend clock_lines [format "%s %s %.2f" [$flop getName] [$best getName] [expr {double($best_distance) / $dbu}]]
  }
  if {[lsearch -exact $touched [$best getName]] < 0} {
    lappend touched [$best getName]
  }
}
eco2_write_list $eco_dir/spare_clocks.txt $clock_lines
eco2_write_list $eco_dir/nets_touched.txt $touched

# Every spare and tie cell stays as placed and connected.
foreach inst $spare_cells {
  $inst setDoNotTouch 1
}

set lines {}
foreach inst $spare_cells {
  lassign [$inst getLocation] x y
  lappend lines [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
eco2_write_list $eco_dir/cells_added.txt $lines
puts "[llength $spare_cells] spare and tie cells placed, [llength $touched] leaf nets joined"

write_db $eco_dir/2_insert.odb
