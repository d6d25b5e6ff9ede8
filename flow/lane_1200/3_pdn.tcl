source [file join [file dirname [info script]] common.tcl]

load_stage 2_floorplan
connect_supplies

set_voltage_domain -name CORE -power VDD -ground VSS

# The M5 straps repeat three times a bank pitch and start 1 um inside the
# first bank, so each bank gets two pairs well inside its stripes' ends.
# Straps that only clip a stripe's end get no via.
set banks [sram_instances]
set core_x [[[ord::get_db_block] getCoreArea] xMin]
set first_x [lindex [[lindex $banks 0] getLocation] 0]
set pitch_dbu [expr {[lindex [[lindex $banks 1] getLocation] 0] - $first_x}]
set strap_pitch [ord::dbu_to_microns [expr {$pitch_dbu / 3}]]
set strap_offset [ord::dbu_to_microns [expr {($first_x - $core_x + [ord::microns_to_dbu 1.0]) % ($pitch_dbu / 3)}]]

# Rails, M5 straps, and M6 straps that are the lane's supply pins
define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# The banks' M4 stripes meet the M5 straps that cross them.
define_pdn_grid -name banks -macro -cells $sram_master -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid banks -layers {M4 M5}

file delete -force $build_dir/3_pdn_vias.rpt
pdngen -failed_via_report $build_dir/3_pdn_vias.rpt
if {[file exists $build_dir/3_pdn_vias.rpt] && [file size $build_dir/3_pdn_vias.rpt]} {
  fail "vias missing in the grid, see $build_dir/3_pdn_vias.rpt"
}

check_supply_grid 1
save_stage 3_pdn
