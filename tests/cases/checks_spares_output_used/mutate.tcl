# The output of spare_g01_inv_1 wired to the input of a logic inverter, as if
# the spare had been used without being released
read_db $::env(DATABASE)
set block [ord::get_db_block]
set spare [$block findInst spare_g01_inv_1]
if {$spare eq "NULL"} { error "no spare_g01_inv_1 in $::env(DATABASE)" }

set load NULL
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne "INVx1_ASAP7_75t_R"} continue
  set input [$inst findITerm A]
  if {[$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
    set load $input
    break
  }
}
if {$load eq "NULL"} { error "no logic inverter in $::env(DATABASE)" }

# The database refuses to connect a dont_touch cell or net, so the flags are
# lifted for the change and set again, which leaves the used output as the
# only fault.
set output [$spare findITerm Y]
set net [$output getNet]
if {$net eq "NULL"} {
  set net [odb::dbNet_create $block spare_g01_inv_1_used]
  $spare setDoNotTouch 0
  $output connect $net
  $spare setDoNotTouch 1
}
set flag [$net isDoNotTouch]
$net setDoNotTouch 0
$load disconnect
$load connect $net
$net setDoNotTouch $flag
puts "[[$load getInst] getName]/A now on [$net getName]"
write_db $::env(OUTPUT)
