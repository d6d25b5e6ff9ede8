source $::env(FLOW_DIR)/common.tcl

load_routed 9_eco

# Fill
# Every Vt in use needs fillers of its own implant.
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

write_db $build_dir/10_final.odb
write_def $build_dir/10_final.def
write_verilog $build_dir/10_final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/10_final.spef
read_extracted $build_dir/10_final.spef
check_constraints
report_routed 10_final
report_spare_reach $reports/10_final.spares.rpt
