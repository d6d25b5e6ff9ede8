source [file join [file dirname [info script]] common.tcl]

load_stage 4_spares
set_layout_rules
read_constraints
check_constraints

# Port buffers. buffer_ports passes over the inputs under case analysis
# (scan_en and test_mode in func mode), so those get theirs here.
buffer_ports -inputs -outputs
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} continue
  set loads [$net getITerms]
  if {[llength $loads] == 0} continue
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  set name [$bterm getName]
  set buffered [odb::dbNet_create $block ${name}_buffered]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  set buffer [odb::dbInst_create $block $port_buffer ${name}_port_buffer]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  set pin [$bterm getBBox]
  $buffer setLocation [expr {[$pin xMax] + [ord::microns_to_dbu 2.0]}] [$pin yMin]
  $buffer setPlacementStatus PLACED
  puts "port buffer for $name"
}

# Slew, load and fanout
estimate_parasitics -placement
repair_design

detailed_placement
improve_placement
optimize_mirroring

estimate_parasitics -placement
report_stage 5_dpl_before_repair

# Setup repair
# Threshold swaps come first, since the area is tight, and sizing and buffers
# only after them. SLVT and sizing are taken only while a path still misses,
# because repair given the chance spends both on margin. In a trial on a
# netlist with SLVT from synthesis, where no path missed, SLVT cells went from
# 1,131 to 2,598 and sizing upsized 1,769 cells for 6 ps.
repair_timing -setup -sequence vt_swap
if {[worst_slack -max] < 0} {
  free_slvt_swaps
  repair_timing -setup -sequence vt_swap
  bar_slvt
}
if {[worst_slack -max] < 0} {
  repair_timing -setup
}
detailed_placement
check_placement -verbose

connect_supplies
check_supply_grid
check_macros

estimate_parasitics -placement -spef_file $build_dir/5_dpl_placement.spef
report_stage 5_dpl
save_stage 5_dpl
write_def $build_dir/5_dpl.def
