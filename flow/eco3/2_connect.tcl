# Release 1.3 stage 2: the patch connected to its spares, in the netlist alone

source $::env(FLOW_DIR)/common.tcl

eco2_load $::env(START_DB) {SS FF} 1
foreach corner {SS FF} {
  read_spef -corner $corner $::env(START_SPEF)
}
set block [ord::get_db_block]
set before [eco3_placement $block]
eco3_write_placement $eco_dir/placement_start.txt $before
source $eco_dir/patch.tcl
set touched [eco2_read_list $eco_dir/nets_patched.txt]

proc eco3_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "net $name is not in the database" }
  if {[$net isDoNotTouch] && ![string match spare_g*_low_* $name]} { error "net $name is dont_touch" }
  return $net
}

# A used pin leaves its tie net. The database refuses to change a dont_touch
# net, so the flag is lifted for the change and set again.
proc eco3_release {iterm} {
  global touched
  set tie [$iterm getNet]
  if {$tie eq "NULL"} return
  if {![string match spare_g*_low_* [$tie getName]]} {
    error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is on [$tie getName], not on a tie net"
  }
  $tie setDoNotTouch 0
  $iterm disconnect
  $tie setDoNotTouch 1
  lappend touched [$tie getName]
}

# New nets, one for each spare's output
lassign $eco3_flop flop_name d_pin d_net q_pin q_net
foreach name [concat [list $q_net] [lmap gate $eco3_gates { lindex $gate 2 }]] {
  if {[$block findNet $name] ne "NULL"} { error "net $name exists already" }
  odb::dbNet_create $block $name
}

# Gates
foreach gate $eco3_gates {
  lassign $gate spare output net pins
  set inst [$block findInst $spare]
  if {$inst eq "NULL"} { error "no spare $spare" }
  if {[[$inst findITerm $output] getNet] ne "NULL"} { error "$spare/$output already drives a net" }
  $inst setDoNotTouch 0
  foreach {pin source} $pins {
    set iterm [$inst findITerm $pin]
    eco3_release $iterm
    $iterm connect [eco3_net $block $source]
  }
  [$inst findITerm $output] connect [eco3_net $block $net]
  puts "eco3: $spare [[$inst getMaster] getName] drives $net from $pins"
}

# The flag's flop keeps its clock leaf and its tied scan pins.
set flop [$block findInst $flop_name]
if {$flop eq "NULL"} { error "no spare $flop_name" }
$flop setDoNotTouch 0
eco3_release [$flop findITerm $d_pin]
[$flop findITerm $d_pin] connect [eco3_net $block $d_net]
[$flop findITerm $q_pin] connect [eco3_net $block $q_net]
foreach pin {SE SI} {
  set tie [[$flop findITerm $pin] getNet]
  if {$tie eq "NULL" || ![string match spare_g*_low_* [$tie getName]]} { error "$flop_name/$pin is not tied" }
}
puts "eco3: $flop_name holds the flag, D on $d_net, QN on $q_net, clock [[[$flop findITerm CLK] getNet] getName]"

# Registers whose next state changed
foreach target $eco3_targets {
  lassign $target register pin net
  set inst [$block findInst $register]
  if {$inst eq "NULL"} { error "no register $register" }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [eco3_net $block $net]
  puts "eco3: $register/$pin moves from [$old getName] to $net"
}

eco3_same_placement $before $block
set touched [lsort -unique $touched]
eco2_write_list $eco_dir/nets_touched.txt $touched
eco2_write_list $eco_dir/registers_patched.txt $eco3_registers
eco2_write_list $eco_dir/cells_rewired.txt [lsort -unique [concat [list $flop_name] \
  [lmap gate $eco3_gates { lindex $gate 0 }] [lmap target $eco3_targets { lindex $target 0 }]]]
puts "eco3: [llength $touched] nets touched"
write_db $eco_dir/2_connect.odb
