source [file join [file dirname [info script]] common.tcl]

# Threshold-voltage mix of a stage, by cells and area, taps and spares apart
set stage $::env(VT_STAGE)
read_db $build_dir/$stage.odb
set counts [dict create L 0 R 0 SL 0]
set areas [dict create L 0.0 R 0.0 SL 0.0]
set spares 0
set logic 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match TAPCELL* $name]} continue
  if {[string match spare_g* [$inst getName]]} {
    incr spares
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} { fail "[$inst getName] ($name) has no known threshold voltage" }
  dict incr counts $vt
  dict set areas $vt [expr {[dict get $areas $vt] + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {![regexp {^(BUF|HB|TIE)} $name]} { incr logic }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set area [tcl::mathop::+ {*}[dict values $areas]]
puts [format "vt_mix: %s: %d cells (%d logic), %.1f um2, spares and their ties apart (%d)" $stage $cells $logic $area $spares]
foreach vt {L R SL} label {LVT RVT SLVT} {
  puts [format "vt_mix: %s %-4s %6d cells (%4.1f %%) %7.1f um2 (%4.1f %%)" $stage $label [dict get $counts $vt] \
    [expr {100.0 * [dict get $counts $vt] / $cells}] [dict get $areas $vt] [expr {100.0 * [dict get $areas $vt] / $area}]]
}
