source $::env(FLOW_DIR)/common.tcl

load_stage 3_scan
set block [ord::get_db_block]

# First pass
# The lanes and pins stay where the floorplan put them.
global_placement -timing_driven -routability_driven -density 0.5

# Guides
# Each owner's registers are moved into its box, keeping their order: shifted
# if they fit, squeezed along the spine if not. They stay fixed while the
# second pass places the logic around them, and are freed after it.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_bottom [[$block getCoreArea] yMin]
set guided {}
foreach property [odb::dbProperty_getProperties $block] {
  if {![regexp {^guide (\S+)$} [$property getName] -> owner]} continue
  lassign [$property getValue] left low right high
  set registers {}
  foreach inst [$block getInsts] {
    if {[regexp "^$owner\[./\]" [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend registers $inst
    }
  }
  set first [expr {2 ** 31}]
  set last 0
  foreach inst $registers {
    set y [[$inst getBBox] yMin]
    set first [expr {min($first, $y)}]
    set last [expr {max($last, $y)}]
  }
  set room [expr {$high - $low - $row_height}]
  set scale [expr {$last > $first ? min(1.0, double($room) / ($last - $first)) : 1.0}]
  set base [expr {min(max($first, $low), $high - $row_height - int(($last - $first) * $scale))}]
  foreach inst $registers {
    set box [$inst getBBox]
    set y [expr {$base + int(([$box yMin] - $first) * $scale)}]
    set row [expr {($y - $core_bottom) / $row_height}]
    $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $inst setLocation [$box xMin] [expr {$core_bottom + $row * $row_height}]
    $inst setPlacementStatus FIRM
    lappend guided $inst
  }
  puts [format "%-16s %4d registers from y %.1f-%.1f to %.1f-%.1f um" $owner [llength $registers] \
    [expr {$first / 1000.0}] [expr {$last / 1000.0}] [expr {$base / 1000.0}] \
    [expr {($base + int(($last - $first) * $scale)) / 1000.0}]]
}

# Second pass
global_placement -timing_driven -routability_driven -density 0.5 -incremental
foreach inst $guided {
  $inst setPlacementStatus PLACED
}
check_supplies
check_constraints

estimate_parasitics -placement
report_stage 4_gpl

write_db $build_dir/4_gpl.odb
