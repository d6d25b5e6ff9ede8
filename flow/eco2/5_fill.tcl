# Spare stage 5: fill, supplies and the final netlist and DEF

source $::env(FLOW_DIR)/common.tcl

eco2_load $eco_dir/4_drt.odb

# Each level's own fill: fillers alone in the lane, decap and fillers at the top
if {$level eq "cdu_lane"} {
  filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  check_placement -verbose
  connect_supplies
  check_supply_grid
  check_macros
  tee -quiet -variable antennas check_antennas
  puts $antennas
  if {![regexp {Found 0 net violations} $antennas]} { error "antenna violations in the final layout" }
} else {
  set fillers {}
  foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fillers ${cell}_ASAP7_75t_$vt
    }
  }
  filler_placement $fillers
  global_connect
  check_placement
  check_supplies
  check_macros
}

write_db $eco_dir/5_fill.odb
write_def $eco_dir/9_eco.def
write_verilog $eco_dir/9_eco.v
