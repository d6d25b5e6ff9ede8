# ECO stage 6: fill, supplies and the final views

source $::env(FLOW_DIR)/common.tcl

read_libraries
read_db $::env(BUILD_DIR)/5_drt.odb
read_constraints 1

# The same fill as release 1.0's top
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
check_constraints

write_db $::env(BUILD_DIR)/6_fill.odb
write_def $::env(BUILD_DIR)/9_eco.def
write_verilog $::env(BUILD_DIR)/9_eco.v
