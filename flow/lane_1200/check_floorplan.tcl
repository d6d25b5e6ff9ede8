# Floorplan and scan targets of the 1.2 GHz lane, held against a placed lane:
# CHECK_INPUT (.odb or .def), else the last placement in the build folder

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/floorplan_settings.tcl

if {[info exists ::env(CHECK_INPUT)]} {
  set input $::env(CHECK_INPUT)
} elseif {[file exists $build_dir/5_dpl.odb]} {
  set input $build_dir/5_dpl.odb
} else {
  set input $build_dir/4_stitch.odb
}
if {![file exists $input]} { fail "missing $input" }
if {[file extension $input] eq ".def"} {
  read_physical_views
  read_def $input
} else {
  read_db $input
}
set block [ord::get_db_block]

set misses 0
proc miss {message} {
  global misses
  puts "MISS: $message"
  incr misses
}
proc pass {message} { puts "ok: $message" }

proc um {dbu} { ord::dbu_to_microns $dbu }

# Utilization
set low [expr {100 * $target_utilization - $utilization_band}]
set high [expr {100 * $target_utilization + $utilization_band}]
set used [utilization]
if {$used < $low || $used > $high} {
  miss [format "utilization %.1f %% is outside %.0f to %.0f %%" $used $low $high]
} else {
  pass [format "utilization %.1f %%" $used]
}

# Banks: nine, in one row at the top of the core, in their orientation, with halos, a
# blocked channel and no rows in their keep-outs
set core [$block getCoreArea]
set banks [sram_instances]
if {[llength $banks] != 9} { miss "[llength $banks] banks, not nine" }
set channel [ord::microns_to_dbu $channel_width]
set below [ord::microns_to_dbu $halo_below]
set blockages [lmap blockage [$block getBlockages] { $blockage getBBox }]
set previous_right ""
foreach bank $banks {
  set name [$bank getName]
  set box [$bank getBBox]
  if {[$bank getOrient] ne $bank_orient} { miss "$name is turned [$bank getOrient], not $bank_orient with its pins to the west" }
  if {[$core yMax] - [$box yMax] >= [ord::microns_to_dbu $row_height]} { miss "$name is not at the top of the core" }
  if {$previous_right ne "" && [$box xMin] - $previous_right < $channel} {
    miss "channel west of $name is [um [expr {[$box xMin] - $previous_right}]] um"
  }
  set previous_right [$box xMax]
  set halo [$bank getHalo]
  if {$halo eq "NULL" || [$halo xMin] < $channel || [$halo yMin] < $below} {
    miss "$name has no keep-out of $channel_width um to the west and $halo_below um below"
  }
  set keepout [odb::Rect]
  $keepout init [expr {[$box xMin] - $channel}] [expr {[$box yMin] - $below}] [$box xMax] [$box yMax]
  set blocked 0
  foreach blockage $blockages {
    if {[$blockage xMax] == [$box xMin] && [$blockage yMax] >= [$box yMax]
        && [$box xMin] - [$blockage xMin] >= $channel - [ord::microns_to_dbu $site_width]} { set blocked 1 }
  }
  if {!$blocked} { miss "channel west of $name has no placement blockage" }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$keepout xMax] - 1 && [$row_box xMax] > [$keepout xMin] + [ord::microns_to_dbu $site_width]
        && [$row_box yMin] < [$keepout yMax] && [$row_box yMax] > [$keepout yMin]} {
      miss "row [$row getName] reaches into the keep-out of $name"
    }
  }
}
pass "banks checked: [llength $banks]"

# Short rows beside macros get no tap.
foreach row [$block getRows] {
  if {[um [[$row getBBox] dx]] < $row_min_width} { miss "row [$row getName] is under $row_min_width um" }
}

# Pins on the west edge, on the lane's layers, clock in the middle
set layer_order {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} { lappend layer_order [$layer getName] }
}
set top_index [lsearch $layer_order $top_routing_layer]
set middle [expr {[[$block getDieArea] yMax] / 2}]
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  incr pin_count
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $pin_layers} { miss "pin [$bterm getName] is on $layer" }
      if {[$box xMin] != [[$block getDieArea] xMin]} { miss "pin [$bterm getName] is off the west edge" }
      if {[$bterm getName] eq "clk" && abs(([$box yMin] + [$box yMax]) / 2 - $middle) > [ord::microns_to_dbu 1.0]} {
        miss "clk pin is not in the middle of the edge"
      }
    }
  }
}
pass "pins checked: $pin_count"

# The flow routes up to M5, and any signal wiring already there stays under it.
if {$top_routing_layer ne "M5"} { miss "the flow routes up to $top_routing_layer" }
set decoder [odb::dbWireDecoder]
set path_codes [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  $decoder begin [$net getWire]
  while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$code ni $path_codes} continue
    set layer [[$decoder getLayer] getName]
    if {[lsearch $layer_order $layer] > $top_index} { miss "net [$net getName] is routed on $layer"; break }
  }
}
pass "top routing layer $top_routing_layer"

# Scan chains, traced through buffers and inverters from scan_in[i] to scan_out[i]
proc is_repeater {inst} {
  set master [$inst getMaster]
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    if {[$mterm getIoType] eq "INPUT"} { incr inputs }
    if {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
  }
  expr {$inputs == 1 && $outputs == 1 && ![$master isSequential] && [$master getType] ne "BLOCK"
        && ![string match TIE* [$master getName]]}
}

# What a net reaches next on a chain: scan inputs of flops and scan ports
proc next_on_chain {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} { lappend found [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[is_repeater $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
      }
    }
  }
  return $found
}

# Spare flops stay off the chains: their SI and SE are tied low and QN is open.
proc tied_low {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return 0 }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match TIELO* [[[$driver getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

proc is_spare_flop {inst} {
  expr {[tied_low [$inst findITerm SI]] && [tied_low [$inst findITerm SE]] && [[$inst findITerm QN] getNet] eq "NULL"}
}

set scan_flops {}
set spare_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[is_spare_flop $inst]} {
    lappend spare_flops $inst
  } else {
    dict set scan_flops [$inst getName] 0
  }
}
pass "[llength $spare_flops] spare flops set apart, with SI and SE tied low and QN open"
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} { miss "no port scan_in\[$chain\]"; continue }
  set net [$port getNet]
  set length 0
  set ended 0
  while {1} {
    set next [next_on_chain $net]
    if {[llength $next] != 1} {
      miss "chain $chain [expr {[llength $next] ? "branches" : "is cut"}] after $length flops"
      break
    }
    set next [lindex $next 0]
    if {$next eq "scan_out\[$chain\]"} { set ended 1; break }
    if {[string match scan_out* $next]} { miss "chain $chain ends on $next"; break }
    set name [$next getName]
    if {![dict exists $scan_flops $name]} { miss "chain $chain passes $name, which is no scan flop"; break }
    if {[dict get $scan_flops $name]} { miss "$name is on a chain twice"; break }
    dict set scan_flops $name 1
    incr length
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL"} { miss "chain $chain stops at $name, whose QN is open"; break }
  }
  lappend lengths $length
  if {$ended} { pass "chain $chain: scan_in\[$chain\] to scan_out\[$chain\], $length flops" }
}
set off_chain [llength [lmap {name on} $scan_flops { if {$on} continue; set name }]]
if {$off_chain} { miss "$off_chain scan flops are on no chain" }
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$longest == 0 || ($longest - $shortest) > 0.1 * $longest} {
  miss "chain lengths $lengths differ by more than 10%"
} else {
  pass "chain lengths $lengths"
}

# Scan enables
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || $inst in $spare_flops} continue
  set net [[$inst findITerm SE] getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![is_repeater $driver]} { set net NULL; break }
    set net ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
  if {$net eq "NULL" || [[lindex [$net getBTerms] 0] getName] ne "scan_en"} {
    miss "SE of [$inst getName] does not come from scan_en"
  }
}
pass "scan enables"

if {$misses} {
  puts "check_floorplan: $misses misses in $input"
  exit 1
}
puts "check_floorplan: all targets met in $input"
