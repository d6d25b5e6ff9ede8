# The lowest spare group of the top, which stands in the foot's bottom rows,
# taken out with its tie nets. The other groups may still reach every cell
# of the foot within its distance, and then only the count of groups shows it.
read_db $::env(DATABASE)
set block [ord::get_db_block]

set rows {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_g([0-9]{2})_} [$inst getName] -> group]} continue
  set box [$inst getBBox]
  dict lappend rows $group [expr {([$box yMin] + [$box yMax]) / 2}]
}
if {![dict size $rows]} { error "no spare groups in $::env(DATABASE)" }
set lowest {}
dict for {group heights} $rows {
  set y [expr {[tcl::mathop::+ {*}$heights] / double([llength $heights])}]
  if {$lowest eq "" || $y < [lindex $lowest 1]} { set lowest [list $group $y] }
}
set group [lindex $lowest 0]

# The database refuses to remove anything dont_touch, so the flags of the
# group's nets and cells are cleared first.
set nets {}
foreach net [$block getNets] {
  if {[string match spare_g${group}_* [$net getName]]} {
    $net setDoNotTouch 0
    lappend nets $net
  }
}
set removed 0
foreach inst [$block getInsts] {
  if {![string match spare_g${group}_* [$inst getName]]} continue
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  incr removed
}
foreach net $nets {
  if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
}
puts "spare_g$group removed, $removed cells at [format %.1f [expr {[lindex $lowest 1] / [$block getDbUnitsPerMicron]}]] um"
write_db $::env(OUTPUT)
