# Release 1.3 stage 3: incremental global route of the touched nets

source $::env(FLOW_DIR)/common.tcl

eco2_load $eco_dir/2_connect.odb
set block [ord::get_db_block]

global_route -start_incremental
foreach name [eco2_read_list $eco_dir/nets_touched.txt] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "touched net $name is not in the database" }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/3_grt.congestion.rpt -verbose

write_db $eco_dir/3_grt.odb
