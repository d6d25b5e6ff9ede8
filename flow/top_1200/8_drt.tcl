source $::env(FLOW_DIR)/common.tcl

load_routed 7_grt

detailed_route -output_drc $reports/8_drt.drc.rpt -verbose 1
check_routes $reports/8_drt.drc.rpt

# Extraction drops the router's patches, so the layout is written first.
write_db $build_dir/8_drt.odb

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/8_drt.spef
read_extracted $build_dir/8_drt.spef
report_routed 8_drt
