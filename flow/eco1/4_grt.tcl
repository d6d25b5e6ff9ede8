# ECO stage 4: incremental global route of the nets whose pins changed

source $::env(FLOW_DIR)/common.tcl

read_libraries
read_db $::env(BUILD_DIR)/3_place.odb
set block [ord::get_db_block]
set_wire_values

# Only the nets that the patch touched lose their wires. The new nets have none.
global_route -start_incremental
set rerouted {}
foreach name [concat [eco_read_list $::env(BUILD_DIR)/nets_touched.txt]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "touched net $name is not in the database"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
global_route -end_incremental -congestion_report_file $reports/4_grt.congestion.rpt -verbose
eco_write_list $::env(BUILD_DIR)/nets_rerouted.txt $rerouted

write_db $::env(BUILD_DIR)/4_grt.odb
