# Both levels linked flat, with their parasitics, for one corner and mode

proc fail {message} {
  global check
  puts "$check: FAIL $message"
  exit 1
}

# Inputs
foreach name {VIEWS CORNER MODE SDC PROPAGATED PLATFORM_DIR} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
set views $::env(VIEWS)
set corner $::env(CORNER)
set mode $::env(MODE)
set platform $::env(PLATFORM_DIR)
if {$corner ni {SS FF}} { fail "corner $corner is neither SS nor FF" }
foreach file {top.v lane.v top.spef lane.spef top.kind lane.kind} {
  if {![file readable $views/$file]} { fail "missing $views/$file" }
}

# Libraries of the corner
foreach vt {RVT LVT SLVT} {
  foreach {group date} {INVBUF 220122 AO 211120 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# The lane's netlist stands in for its abstract, so the top links through it.
read_verilog $views/lane.v
read_verilog $views/top.v
link_design cdu

set lanes {}
for {set index 0} {$index < 8} {incr index} {
  set lane [get_cells -quiet u_lane$index]
  if {[llength $lane] != 1 || [get_property $lane ref_name] ne "cdu_lane"} {
    fail "no cdu_lane instance u_lane$index in $views/top.v"
  }
  lappend lanes u_lane$index
}

# Parasitics, the lane's once for each instance
read_spef $views/top.spef
foreach lane $lanes {
  read_spef -path $lane $views/lane.spef
}
proc read_kind {file} {
  set channel [open $file]
  set text [string trim [read $channel]]
  close $channel
  return $text
}
set parasitics "top [read_kind $views/top.kind], lanes [read_kind $views/lane.kind]"
if {[string match *estimated* $parasitics]} {
  puts "$check: parasitics estimated from placement where a level is not routed yet ($parasitics)"
}

# Constraints of the mode
set ::SIGNOFF_MODE $mode
set ::clock_tree_built $::env(PROPAGATED)
read_sdc $::env(SDC)

# The register files have one typical view, which the lanes' own constraints
# derate by twice the cells' share. The top's constraints know no SRAM.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Nets without parasitics are tie nets and the like. Many more than those would
# mean that the SPEF and the netlist do not match.
tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "cannot read the parasitic annotation report"
}
set drivers 0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] eq "output"} { incr drivers }
}
if {$drivers == 0 || $unannotated > 0.05 * $drivers} {
  fail "$unannotated of $drivers drivers have no parasitics"
}
puts "$check: $corner $mode, [llength $lanes] lanes, $unannotated of $drivers drivers without parasitics"
