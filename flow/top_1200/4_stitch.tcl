source $::env(FLOW_DIR)/common.tcl

load_stage 4_gpl
set block [ord::get_db_block]
set db [ord::get_db]

# Flops of each clock
proc flop_names {clock} {
  set names {}
  foreach cell [all_registers -cells -clock $clock] {
    set name [get_full_name $cell]
    if {[string match SDFH* [[[[ord::get_db_block] findInst $name] getMaster] getName]]} {
      lappend names $name
    }
  }
  return $names
}
set clk_flops [flop_names clk]
set reg_flops [flop_names reg_clk]
set flop_count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr flop_count }
}
if {$flop_count != [llength $clk_flops] + [llength $reg_flops]} {
  error "$flop_count scan flops, but [llength $clk_flops] on clk and [llength $reg_flops] on reg_clk"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops in serpentine order, top to bottom in 5 um bands, so that a chain
# drops from the lane it starts at towards the scan ports at the foot.
proc serpentine {names} {
  set keyed {}
  foreach name $names {
    lassign [centre [[ord::get_db_block] findInst $name]] x y
    set band [expr {-($y / 5000)}]
    lappend keyed [list $name $band [expr {$band % 2 ? -$x : $x}]]
  }
  set ordered {}
  foreach item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
    lappend ordered [lindex $item 0]
  }
  return $ordered
}

# Within a share, the flops of one clock gate follow each other, so that a
# chain crosses from one gate's tree to another's only once per gate. Mixed,
# the skew between the trees cost over a thousand hold buffers at FF.
proc by_clock_gate {names} {
  set groups [dict create]
  foreach name $names {
    set net [[[[ord::get_db_block] findInst $name] findITerm CLK] getNet]
    dict lappend groups [$net getName] $name
  }
  return [concat {*}[dict values $groups]]
}

# A chain must not end on the first stage of a synchronizer, whose input is
# asynchronous in capture.
proc keep_end_off_synchronizer {names} {
  set last [expr {[llength $names] - 1}]
  for {set index $last} {$index > 0} {incr index -1} {
    if {![regexp {sync[^./]*[./]meta} [lindex $names $index]]} break
  }
  if {$index == 0} {
    error "chain holds only synchronizer stages"
  }
  if {$index != $last} {
    set names [concat [lreplace $names $index $index] [list [lindex $names $index]]]
  }
  return $names
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# The RTL ties scan inputs and outputs, through tie cells and buffers. Once a
# chain takes a pin over, the tie, its buffers and their nets go, because a
# leftover net keeps a port's name and would read as a second driver.
proc prune_dangling {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} { return }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} { return }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      odb::dbInst_destroy $inst
    } elseif {[string match BUF* $master]} {
      set source [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      prune_dangling $source
    } else {
      return
    }
  }
  if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
}

proc drive_input {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  prune_dangling $old
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc end_at_port {net port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
  }
  $bterm connect $net
  prune_dangling $old
}

# Chains 0 to 15 on clk
# Chain c starts at the flop of its share of the top's clk flops that stands
# nearest the lane's scan inputs, takes two chains of u_lane{c/2} from it, and
# goes on through the rest of the share. The shares are drawn by height, so
# that the highest flops follow the highest lanes. A flop next to the lane, and
# not the scan port at the foot, drives the lane's scan input, and the lane's
# scan output goes straight to a flop, so that both test pins keep the lane's
# budgets of 40% of the shift period.
set ordered [serpentine $clk_flops]
set chains 16
set share [expr {([llength $ordered] + $chains - 1) / $chains}]
set record [open $build_dir/scan_chains.tsv w]
puts $record "chain\tposition\telement\tkind"

proc distance {inst point} {
  lassign [centre $inst] x y
  lassign $point px py
  return [expr {abs($x - $px) + abs($y - $py)}]
}

# Chains from the highest lanes take the first, highest shares.
for {set rank 0} {$rank < $chains} {incr rank} {
  set chain [expr {$chains - 1 - $rank}]
  set lane [$block findInst u_lane[expr {$chain / 2}]]
  set first_lane_chain [expr {2 * ($chain % 2)}]
  set position 0

  set flops [lrange $ordered [expr {$rank * $share}] [expr {($rank + 1) * $share - 1}]]
  set flops [keep_end_off_synchronizer [by_clock_gate $flops]]
  set pin [[$lane findITerm "scan_in\[$first_lane_chain\]"] getBBox]
  set pin_point [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]]
  set head [lindex $flops 0]
  foreach name [lrange $flops 0 end-1] {
    if {[distance [$block findInst $name] $pin_point] < [distance [$block findInst $head] $pin_point]} {
      set head $name
    }
  }
  set rest [lsearch -all -inline -exact -not $flops $head]

  set net [port_net "scan_in\[$chain\]"]
  set inst [$block findInst $head]
  drive_input [$inst findITerm SI] $net
  set net [[$inst findITerm QN] getNet]
  puts $record "$chain\t[incr position]\t$head\tflop"

  foreach lane_chain [list $first_lane_chain [expr {$first_lane_chain + 1}]] {
    drive_input [$lane findITerm "scan_in\[$lane_chain\]"] $net
    puts $record "$chain\t[incr position]\t[$lane getName]/scan_in\[$lane_chain\]\tlane"
    set net [output_net [$lane findITerm "scan_out\[$lane_chain\]"] "scan_[$lane getName]_$lane_chain"]
  }

  foreach name $rest {
    set inst [$block findInst $name]
    drive_input [$inst findITerm SI] $net
    set net [[$inst findITerm QN] getNet]
    puts $record "$chain\t[incr position]\t$name\tflop"
  }
  end_at_port $net "scan_out\[$chain\]"
}

# Chain 16 on reg_clk
set net [port_net "scan_in\[16\]"]
set position 0
foreach name [keep_end_off_synchronizer [by_clock_gate [serpentine $reg_flops]]] {
  set inst [$block findInst $name]
  drive_input [$inst findITerm SI] $net
  set net [[$inst findITerm QN] getNet]
  puts $record "16\t[incr position]\t$name\tflop"
}
end_at_port $net "scan_out\[16\]"
close $record

# Every flop's scan input now comes from the chain, none from its own output.
foreach name [concat $clk_flops $reg_flops] {
  set inst [$block findInst $name]
  if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
    error "$name left out of the chains"
  }
}

# Tie cells whose only loads were the scan pins
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    set tie_net $net
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $tie_net
  }
}

global_connect
check_supplies
check_constraints

puts "[llength $clk_flops] clk flops in chains 0 to 15 (up to $share each), [llength $reg_flops] reg_clk flops in chain 16"

write_db $build_dir/4_stitch.odb
