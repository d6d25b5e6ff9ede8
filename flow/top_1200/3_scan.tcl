source $::env(FLOW_DIR)/common.tcl

# The constraints are read after the swap: they name registers, and an
# exception on an instance that is replaced would be dropped.
read_libraries
read_db $build_dir/3_pdn.odb
check_macros
set block [ord::get_db_block]
set db [ord::get_db]

# Scan flops
# Each DFFHQNx* of the top becomes the SDFHx* of the same drive and Vt. The
# scan input is tied to the flop's own output until the chains are stitched
# after global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set old [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} [$old getName] -> drive vt]} continue
  set new [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$new eq "NULL"} {
    error "no scan flop for [$old getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach term {D CLK QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $new $name]
  dict for {term net} $nets {
    [$inst findITerm $term] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  [$inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "$swapped flops swapped to scan flops"

set plain 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} { incr plain }
}
if {$plain} {
  error "$plain flops without a scan twin left"
}

global_connect
check_supplies
read_constraints
set_cell_choice
set_wire_values
check_constraints
report_design_area

write_db $build_dir/3_scan.odb
