source [file join [file dirname [info script]] common.tcl]

load_stage 4_gpl

set block [ord::get_db_block]
set chain_count 4
set column_width [ord::microns_to_dbu 3.0]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order of a half band: columns that step along x, each walked up or down in turn
proc snake {flops direction} {
  global column_width
  set keyed {}
  foreach flop $flops {
    lassign [center $flop] x y
    set column [expr {$x / $column_width}]
    if {$direction eq "west"} { set column [expr {-$column}] }
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $flop]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops [list [lindex [center $inst] 1] $inst] }
}
set flops [lmap item [lsort -integer -index 0 $flops] { lindex $item 1 }]
set total [llength $flops]
if {$total < $chain_count} { fail "only $total scan flops" }

# Four bands of equal count from the bottom up. Each chain runs east along the
# lower half of its band and back west along the upper half, so that it starts
# and ends near the ports.
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set band [lrange $flops $first $last]
  set half [expr {[llength $band] / 2}]
  lappend chains [concat [snake [lrange $band 0 [expr {$half - 1}]] east] [snake [lrange $band $half end] west]]
}

# Stitching: scan_in[i], SI, QN, SI, ... QN, scan_out[i]. SDFH has only QN,
# so every flop inverts the shifted data; the test patterns allow for it.
proc output_net {flop} {
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL"} { fail "[$flop getName] has no QN net" }
  return $net
}

# The RTL ties scan_out low, through a tie cell and a buffer. Both go, with
# their nets, because a leftover net keeps the port's name and would read as a
# second driver of the port.
proc remove_tied_driver {net} {
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[string match TIE* $master]} {
      odb::dbInst_destroy $driver
    } elseif {[string match BUF* $master] && [llength [$net getITerms]] == 1} {
      set source [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      if {$source ne "NULL" && [llength [$source getBTerms]] == 0} {
        if {[llength [$source getITerms]] == 1} {
          set tie [[lindex [$source getITerms] 0] getInst]
          if {[string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
        }
        if {[llength [$source getITerms]] == 0} { odb::dbNet_destroy $source }
      }
    }
  }
  if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
}

set report [open $build_dir/4_stitch_chains.rpt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} { fail "no scan ports for chain $chain" }

  set previous [$scan_in getNet]
  foreach flop $members {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net $flop]
  }

  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    remove_tied_driver $old
  }

  puts $report "chain $chain: [llength $members] flops, scan_in\[$chain\] to scan_out\[$chain\], inverting at each flop"
  foreach flop $members { puts $report "  [$flop getName]" }
}
close $report

foreach chain $chains { lappend lengths [llength $chain] }
puts "stitched $total flops into chains of $lengths"

read_constraints
check_constraints
save_stage 4_stitch
