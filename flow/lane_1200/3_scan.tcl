source [file join [file dirname [info script]] common.tcl]

load_stage 3_pdn
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { fail "no scan_en net" }

# Every flop becomes its scan twin. The scan flop has SE and SI beside the
# plain flop's pins, so each one is built anew under the same name. Until
# the chains are stitched after placement, each SI reads its own QN, so that
# no input floats and no endpoint goes unconstrained.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  set name [$master getName]
  if {[regexp {^(SDFH|ICG|DHL|DLL)} $name]} continue
  if {![regsub {^DFFHQNx(\d)_} $name {SDFHx\1_} scan_name]} {
    fail "no scan twin for [$inst getName] ($name)"
  }
  set scan_master [$db findMaster $scan_name]
  set inst_name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { dict set pins [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  dict for {pin net} $pins { [$scan_inst findITerm $pin] connect $net }
  [$scan_inst findITerm SE] connect $scan_enable
  set output [[$scan_inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${inst_name}_qn]
    [$scan_inst findITerm QN] connect $output
  }
  [$scan_inst findITerm SI] connect $output
  incr swapped
}
puts "swapped $swapped flops to scan flops"

connect_supplies
save_stage 3_scan
