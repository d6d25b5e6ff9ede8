source $::env(FLOW_DIR)/common.tcl

load_stage 2_floorplan
set block [ord::get_db_block]

# Taps in the spine and the clock band
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Grid
# Rails, M5 and M6 as in the lane wherever there are rows; M7 over everything,
# crossing the lanes' M6 supply pins; M8 and M9 as the main mesh under the bumps,
# as dense as their 1 um wide-metal spacing allows, since no signal uses them.
define_pdn_grid -name top -starts_with POWER -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.5
add_pdn_stripe -grid top -layer M9 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 2.5
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The deck wants wider via spacing above M6 than pdngen's default arrays give.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Over the lanes, M7 comes in VDD and VSS pairs every 2.7 um. The drop
# analysis draws each lane's current from the middle of each of its M6 straps,
# so one pair straddles the lane's middle, each strap 0.32 um off it.
set lane_width [expr {[[[ord::get_db] findMaster cdu_lane] getWidth] / double([$block getDbUnitsPerMicron])}]
set lane_pair_offset [expr {fmod($lane_width / 2 - 0.32, 2.7)}]
define_pdn_grid -name lanes -macro -instances {u_lane[0-7]} -halo 0 -starts_with POWER
add_pdn_stripe -grid lanes -layer M7 -width 0.544 -spacing 0.096 -pitch 2.7 -offset $lane_pair_offset
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid lanes -layers {M7 M8} -cut_pitch 0.08

pdngen
check_supplies
check_constraints

# The grid holds together, and the M7 straps land on every lane's M6 pins.
foreach net {VDD VSS} {
  check_power_grid -net $net
}
foreach lane [lane_instances] {
  set box [$lane getBBox]
  foreach net {VDD VSS} {
    set vias 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} continue
        set via [$wire getBlockVia]
        if {$via eq "NULL"} {
          set via [$wire getTechVia]
        }
        if {[[$via getBottomLayer] getName] ne "M6"} continue
        if {[$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax] &&
            [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]} {
          incr vias
        }
      }
    }
    if {$vias == 0} {
      error "[$lane getName]: no via from M7 to its $net pins"
    }
    puts "[$lane getName]: $vias M6-M7 vias on $net"
  }
}

# Bumps
# Bump sites on a 20 um grid, VDD and VSS alternating along rows and columns,
# so that each rail has a bump every 40 um along a row. Three or four M9 straps
# of its net run under each 16 um pad, and the sources for the drop analysis are
# three points on each of those straps.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set straps [dict create VDD {} VSS {}]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      dict lappend straps $net [expr {([$wire xMin] + [$wire xMax]) / 2}]
    }
  }
  dict set straps $net [lsort -integer -unique [dict get $straps $net]]
}
set first_vdd [lindex [dict get $straps VDD] 0]
set sources [dict create VDD {} VSS {}]
set bumps {}
set column 0
for {set x [expr {$first_vdd + 2500 + 10000}]} {$x < [$die xMax] - 10000} {incr x 20000; incr column} {
  set row 0
  for {set y 20000} {$y < [$die yMax] - 10000} {incr y 20000; incr row} {
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    lappend bumps [list $net $x $y]
    foreach strap [dict get $straps $net] {
      if {abs($strap - $x) > 8000} continue
      foreach offset {-6000 0 6000} {
        dict lappend sources $net [list M9 [expr {double($strap) / $dbu}] [expr {double($y + $offset) / $dbu}]]
      }
    }
  }
}

set out [open $build_dir/bumps.csv w]
puts $out "net,x_um,y_um"
foreach bump $bumps {
  lassign $bump net x y
  puts $out [format "%s,%.3f,%.3f" $net [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $out

set out [open $build_dir/power_sources.toml w]
puts $out "\[power\]"
foreach net {VDD VSS} {
  set points {}
  foreach point [dict get $sources $net] {
    lassign $point layer x y
    lappend points [format {["%s", %.3f, %.3f]} $layer $x $y]
  }
  puts $out "sources.$net = \[\n  [join $points ",\n  "]\n\]"
}
close $out
foreach net {VDD VSS} {
  set count 0
  foreach bump $bumps {
    if {[lindex $bump 0] eq $net} { incr count }
  }
  puts "$net: $count bumps, [llength [dict get $sources $net]] source points"
}

# Supply pins are the M9 straps, as in release 1.3.
compare_pins $::env(PIN_REFERENCE) 1

write_db $build_dir/3_pdn.odb
