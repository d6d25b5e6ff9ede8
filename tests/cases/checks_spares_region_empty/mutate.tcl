# Every spare group of the lane's datapath region taken out, so that no spare
# is within reach of its far logic
read_db $::env(DATABASE)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set datapath {35.0 0.0 158.976 45.5}

set sums {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_g([0-9]{2})_} [$inst getName] -> group]} continue
  set box [$inst getBBox]
  dict lappend sums $group $inst [expr {([$box xMin] + [$box xMax]) / 2 / $units}] \
    [expr {([$box yMin] + [$box yMax]) / 2 / $units}]
}

set removed {}
dict for {group members} $sums {
  set x 0.0
  set y 0.0
  foreach {inst cell_x cell_y} $members {
    set x [expr {$x + $cell_x}]
    set y [expr {$y + $cell_y}]
  }
  set count [expr {[llength $members] / 3}]
  set x [expr {$x / $count}]
  set y [expr {$y / $count}]
  lassign $datapath x0 y0 x1 y1
  if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
  lappend removed $group
}
if {![llength $removed]} { error "no spare group in the datapath region of $::env(DATABASE)" }

# Cells and tie nets of those groups
# The database refuses to disconnect or remove anything dont_touch, so the
# flags of the groups' nets and cells are cleared first.
set nets {}
foreach net [$block getNets] {
  if {[regexp {^spare_g([0-9]{2})_} [$net getName] -> group] && $group in $removed} {
    $net setDoNotTouch 0
    lappend nets $net
  }
}
foreach group $removed {
  foreach {inst cell_x cell_y} [dict get $sums $group] {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
foreach net $nets {
  if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
}
puts "groups removed: $removed"
write_db $::env(OUTPUT)
