# Netlist and parasitics of one level, from its database in one session

proc fail {message} {
  puts stderr "level_views: $message"
  exit 1
}

foreach name {DATABASE NETLIST SPEF KIND PLATFORM_DIR} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
set platform $::env(PLATFORM_DIR)

# Liberty sets the units that the wire values of the platform are given in.
foreach vt {RVT LVT SLVT} {
  foreach {group date} {INVBUF 220122 AO 211120 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

if {![file readable $::env(DATABASE)]} { fail "cannot read $::env(DATABASE)" }
read_db $::env(DATABASE)
set block [ord::get_db_block]

# A net that bears a port's name without being that port's net would be renamed
# in the Verilog but not in the SPEF. We rename it in the database first, so
# that both files agree.
set renamed 0
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net eq "NULL" || $net eq [$bterm getNet]} continue
  set base "net_[regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]"
  set name $base
  for {set index 0} {[$block findNet $name] ne "NULL"} {incr index} {
    set name ${base}_$index
  }
  $net rename $name
  incr renamed
}
puts "level_views: $renamed nets renamed away from port names"

# Netlist
write_verilog $::env(NETLIST)

# Extraction once the level is routed, an estimate from placement before
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set kind [open $::env(KIND) w]
if {$routed} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(SPEF)
  puts $kind extracted
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(SPEF)
  puts $kind estimated
}
close $kind
