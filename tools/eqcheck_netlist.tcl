# Netlist of a stitched layout for eqcheck, without the scan outputs

read_db $::env(DATABASE)

# The reference leaves out scan_out, which the RTL ties low.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

write_verilog $::env(NETLIST)
