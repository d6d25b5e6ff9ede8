# Bad input for the routed lane's tree check: one spare flop moved from its
# ungated leaf onto the clock of a register behind the plane's clock gate
read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]
set register [$block findInst {u_plane.product_value[0]$_DFF_P_}]
if {$register eq "NULL"} { error "no register u_plane.product_value[0]" }
set flop [$block findInst spare_g01_dff_1]
set clock [$flop findITerm CLK]
$flop setDoNotTouch 0
$clock disconnect
$clock connect [[$register findITerm CLK] getNet]
$flop setDoNotTouch 1
puts "spare_g01_dff_1 now on [[$clock getNet] getName]"
write_db $::env(CASE_OUTPUT)
