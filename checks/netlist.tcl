# Netlist of a database, for the simulations

foreach name {DATABASE NETLIST} {
  if {![info exists ::env($name)]} {
    puts stderr "netlist: $name is not set"
    exit 1
  }
}
if {![file readable $::env(DATABASE)]} {
  puts stderr "netlist: cannot read $::env(DATABASE)"
  exit 1
}
read_db $::env(DATABASE)
write_verilog $::env(NETLIST)
