# Cells, area and leakage of one level by threshold voltage, at TT

proc fail {message} {
  puts "vt_mix: FAIL $message"
  exit 1
}

foreach name {LEVEL DATABASE PLATFORM_DIR OUTPUT} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
if {![file readable $::env(DATABASE)]} { fail "cannot read $::env(DATABASE)" }

read_db $::env(DATABASE)
foreach vt {RVT LVT SLVT} {
  foreach {group date} {INVBUF 220122 AO 211120 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_${date}.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
if {$level eq "cdu_lane"} {
  read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
} else {
  if {![info exists ::env(LANE_LIB)] || ![file readable $::env(LANE_LIB)]} { fail "the top needs LANE_LIB, the lane's TT view" }
  read_liberty $::env(LANE_LIB)
}

# Cells by threshold voltage
# Fill, decap and tap cells are left out. Macros are counted apart.
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set groups [dict create RVT {} LVT {} SLVT {} macro {}]
set area [dict create RVT 0.0 LVT 0.0 SLVT 0.0 macro 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
  if {[$master isBlock]} {
    set vt macro
  } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> tag]} {
    set vt [dict get {R RVT L LVT SL SLVT} $tag]
  } else {
    fail "no threshold voltage in $name"
  }
  dict lappend groups $vt [sta::db_inst_to_sta $inst]
  dict set area $vt [expr {[dict get $area $vt] + [$master getWidth] * [$master getHeight] / $units / $units}]
}

# Leakage at TT
# Leakage does not depend on activity, so no constraints are read.
set output [open $::env(OUTPUT) w]
foreach vt {RVT LVT SLVT macro} {
  set cells [dict get $groups $vt]
  set leakage 0.0
  if {[llength $cells]} {
    sta::redirect_string_begin
    report_power -instances $cells -digits 6
    set text [sta::redirect_string_end]
    set rows 0
    foreach line [split $text \n] {
      if {[llength $line] == 5 && [string is double -strict [lindex $line 2]]} {
        set leakage [expr {$leakage + [lindex $line 2]}]
        incr rows
      }
    }
    if {$rows != [llength $cells]} { fail "$vt: read $rows power rows for [llength $cells] cells" }
  }
  puts $output [format "vt\tlevel=%s\tvt=%s\tcells=%d\tarea=%.1f\tleakage_uw=%.3f" \
    $level $vt [llength $cells] [dict get $area $vt] [expr {1e6 * $leakage}]]
}
close $output
puts "vt_mix: PASS $level"
