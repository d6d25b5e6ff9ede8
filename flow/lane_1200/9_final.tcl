source [file join [file dirname [info script]] common.tcl]

load_stage 9_eco {SS FF}
set_layout_rules
set ::clock_tree_built 1
read_constraints
check_constraints
time_scan_paths

# Fillers only, in each threshold voltage beside which they may stand. Decap
# cells placed after routing can break spacing to wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
check_placement -verbose

connect_supplies
check_supply_grid
check_macros

tee -quiet -variable antennas check_antennas
puts $antennas
if {![regexp {Found 0 net violations} $antennas]} { fail "antenna violations in the final layout" }

# Extracted again, so that the views and the netlist go with one SPEF
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/9_final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/9_final.spef
}
report_stage 9_final
report_clock_skew
report_clock_latency

save_stage 9_final
write_def $build_dir/9_final.def
write_verilog $build_dir/9_final.v
