# Release 1.3 stage 4: detailed route of the touched nets alone
#
# The router moves neighbouring wires to make way for new ones, which would
# redraw hundreds of nets around the patch. So this session holds every other
# net near the patch as a special net, with its wires as special shapes, and
# routes the touched nets among them. Only nets with wire over a rewired cell
# stay free, so that its pins can be reached. The routed and free nets go on
# to the splice stage in a DEF of this session.

source $::env(FLOW_DIR)/common.tcl

eco2_load $eco_dir/3_grt.odb
set block [ord::get_db_block]
set touched [eco2_read_list $eco_dir/nets_touched.txt]

# The window: the touched nets' cells, and 30 um around them
set margin [expr {30 * [$block getDbUnitsPerMicron]}]
set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
foreach name $touched {
  foreach iterm [[$block findNet $name] getITerms] {
    set box [[$iterm getInst] getBBox]
    set x0 [expr {min($x0, [$box xMin] - $margin)}]
    set y0 [expr {min($y0, [$box yMin] - $margin)}]
    set x1 [expr {max($x1, [$box xMax] + $margin)}]
    set y1 [expr {max($y1, [$box yMax] + $margin)}]
  }
}
puts "eco3: holding the nets within ($x0 $y0) ($x1 $y1)"

# Nets with wire close to a cell whose pins the patch changed are left free,
# so that the router can reach those pins.
set reach [expr {[$block getDbUnitsPerMicron] * $::env(FREE_REACH_UM)}]
set zones {}
foreach name [eco2_read_list $eco_dir/cells_rewired.txt] {
  set box [[$block findInst $name] getBBox]
  lappend zones [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}
proc in_zone {zones xa ya xb yb} {
  foreach zone $zones {
    lassign $zone za zb zc zd
    if {$xb >= $za && $xa <= $zc && $yb >= $zb && $ya <= $zd} { return 1 }
  }
  return 0
}

# Held nets
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
set freed {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getName] in $touched} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set shapes {}
  set inside 0
  set near 0
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape xMax] >= $x0 && [$shape xMin] <= $x1 && [$shape yMax] >= $y0 && [$shape yMin] <= $y1} {
      set inside 1
      if {!$near && [in_zone $zones [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} { set near 1 }
    }
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { error "[$net getName] has a via that is not the technology's" }
      set box [$via getBBox]
      lappend shapes [list via $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}]]
    } else {
      lappend shapes [list box [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  if {!$inside} continue
  # Clock wires are always held, so the tree keeps its parasitics.
  if {$near && [$net getSigType] ne "CLOCK" && ![string match clk* [$net getName]]} {
    lappend freed [$net getName]
    continue
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  set special [odb::dbSWire_create $net ROUTED]
  foreach item $shapes {
    if {[lindex $item 0] eq "via"} {
      lassign $item kind via x y
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      lassign $item kind layer xa ya xb yb
      odb::dbSBox_create $special $layer $xa $ya $xb $yb NONE
    }
  }
  incr held
}
puts "eco3: $held nets held as special nets, [llength $freed] left free near the patch's cells"
eco2_write_list $eco_dir/nets_free.txt $freed

set markers_file $reports/4_drt.drc.rpt
file delete -force $markers_file
detailed_route -output_drc $markers_file -verbose 1
if {[file exists $markers_file] && [string trim [read [open $markers_file]]] ne ""} {
  error "detailed routing left markers, see $markers_file"
}
foreach name $touched {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    error "touched net $name has no wires"
  }
}
# The wires of the routed and free nets, for the splice
set output [open $eco_dir/4_drt_wires.tcl w]
puts $output "# Wires of the touched and free nets from the held route"
foreach name [concat $touched $freed] {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} continue
  puts $output [list dict set held_wires $name [eco3_wire_steps $wire]]
}
close $output
write_def $eco_dir/4_drt_held.def
