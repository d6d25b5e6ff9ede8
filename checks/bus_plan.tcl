# Stations, stretches, repeaters and timing of the spine's buses

set check bus_plan

proc fail {message} {
  puts "bus_plan: FAIL $message"
  exit 1
}

foreach name {STEP OUTPUT} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
set step $::env(STEP)
if {$step ni {lane top timing}} { fail "STEP $step is neither lane, top nor timing" }

# Stretches
# Each runs from one register stage to the next: reg:PATTERN names registers of
# the top by instance name, pin:PATTERN the lanes' pins. The scope side says
# which end names the pair or lane that a stretch serves. The patterns keep to
# bracket classes such as [.], because the list's parser eats backslashes.
set stretches {
  particle_data    particle  dispatch  mid    reg:^u_foot[.]u_dispatch[.]dispatch_data[[]    reg:^u_station_mid[.]part_data_out[[]          none
  particle_data    particle  mid       pair   reg:^u_station_mid[.]part_data_out[[]          reg:^u_station_pair[0-9][.]part_data_out[[]    to
  particle_data    particle  pair      lane   reg:^u_station_pair[0-9][.]part_data_out[[]    pin:^part_data[[]                              to
  current_data     current   lane      pair   pin:^cur_data[[]                               reg:^u_station_pair[0-9][.]cur_data_out[[]     from
  current_data     current   pair      mid    reg:^u_station_pair[0-9][.]cur_data_out[[]     reg:^u_station_mid[.]cur_data_out[[]           from
  current_data     current   mid       merge  reg:^u_station_mid[.]cur_data_out[[]           reg:^u_foot[.]u_current_path[.]merge_data[[]   none
  particle_valid   particle  dispatch  mid    reg:^u_foot[.]u_dispatch[.]dispatch_valid[[]   reg:^u_station_mid[.]part_valid_out[[]         none
  particle_valid   particle  mid       pair   reg:^u_station_mid[.]part_valid_out[[]         reg:^u_station_pair[0-9][.]part_valid_out[[]   to
  particle_valid   particle  pair      lane   reg:^u_station_pair[0-9][.]part_valid_out[[]   pin:^part_valid$                               to
  particle_credit  particle  lane      pair   pin:^part_credit$                              reg:^u_station_pair[0-9][.]part_credit_out[[]  from
  particle_credit  particle  pair      mid    reg:^u_station_pair[0-9][.]part_credit_out[[]  reg:^u_station_mid[.]part_credit_out[[]        from
  particle_credit  particle  mid       foot   reg:^u_station_mid[.]part_credit_out[[]        reg:^u_foot[.]u_dispatch[.]credit[[]           none
  lane_ready       control   lane      pair   pin:^lane_ready$                               reg:^u_station_pair[0-9][.]lane_ready_out[[]   from
  lane_ready       control   pair      mid    reg:^u_station_pair[0-9][.]lane_ready_out[[]   reg:^u_station_mid[.]lane_ready_out[[]         from
  lane_ready       control   mid       foot   reg:^u_station_mid[.]lane_ready_out[[]         reg:^u_foot[.]                                 none
  current_credit   current   foot      mid    reg:^u_foot[.]u_current_path[.]cur_credit[[]   reg:^u_station_mid[.]cur_credit_out[[]         none
  current_credit   current   mid       pair   reg:^u_station_mid[.]cur_credit_out[[]         reg:^u_station_pair[0-9][.]cur_credit_out[[]   to
  current_credit   current   pair      lane   reg:^u_station_pair[0-9][.]cur_credit_out[[]   pin:^cur_credit$                               to
  current_valid    current   lane      pair   pin:^cur_valid$                                reg:^u_station_pair[0-9][.]cur_valid_out[$]    from
  current_valid    current   pair      mid    reg:^u_station_pair[0-9][.]cur_valid_out[$]    reg:^u_station_mid[.]cur_valid_out[$]          from
  current_valid    current   mid       merge  reg:^u_station_mid[.]cur_valid_out[$]          reg:^u_foot[.]u_current_path[.]merge_valid[$]  none
  lane_reset       control   foot      mid    reg:^u_foot[.]spine_reset_n[$]                 reg:^u_station_mid[.]reset_out_n[$]            none
  lane_reset       control   mid       pair   reg:^u_station_mid[.]reset_out_n[$]            reg:^u_station_pair[0-9][.]reset_out_n[$]      to
  lane_reset       control   pair      lane   reg:^u_station_pair[0-9][.]reset_out_n[$]      pin:^rst_n$                                    to
}

# Register groups of the stations, by bus and stage
# The port row takes every data and valid register of the current path but
# the merge register's, and taken, so that it matches both current ports:
# release 1.3's single register and the 1.2 GHz grade's first, second and
# taken.
set stations {
  dispatch         particle  2  ^u_foot[.]u_dispatch[.]dispatch_(data|valid)[[]
  mid_particle     particle  3  ^u_station_mid[.]part_(data|valid)_out[[]
  pair_particle    particle  4  ^u_station_pair([0-9])[.]part_(data|valid)_out[[]
  pair_current     current   2  ^u_station_pair([0-9])[.]cur_(data_out[[]|valid_out[$])
  mid_current      current   3  ^u_station_mid[.]cur_(data_out[[]|valid_out[$])
  merge            current   4  ^u_foot[.]u_current_path[.]merge_(data[[]|valid[$])
  port             current   5  ^u_foot[.]u_current_path[.]((?!merge_)[a-z]+_(data[[]|valid[$])|taken[[])
  credit_counters  control   -  ^u_foot[.]u_dispatch[.]credit[[]
  current_credits  control   -  ^u_foot[.]u_current_path[.]cur_credit[[]
  spine_reset      control   -  ^u_foot[.]spine_reset_n[$]
  mid_control      control   -  ^u_station_mid[.](part_credit_out|lane_ready_out|cur_credit_out|reset_out_n)
  pair_control     control   -  ^u_station_pair([0-9])[.](part_credit_out|lane_ready_out|cur_credit_out|reset_out_n)
}

proc clean {name} {
  return [string map {\\ {}} $name]
}

proc owner {name} {
  set name [clean $name]
  if {[regexp {^u_lane(\d)(/|$)} $name -> lane]} { return lane$lane }
  if {[regexp {^u_station_pair(\d)\.} $name -> pair]} { return pair$pair }
  if {[regexp {^u_station_mid\.} $name]} { return mid }
  if {[regexp {^u_foot\.} $name]} { return foot }
  return top
}

# Scope of a stretch end: the pair it serves
proc scope_of {owner} {
  if {[regexp {^pair\d$} $owner]} { return $owner }
  if {[regexp {^lane(\d)$} $owner -> lane]} { return pair[expr {$lane / 2}] }
  return all
}

set output [open $::env(OUTPUT) w]

proc record {kind fields} {
  global output
  set line $kind
  dict for {key value} $fields {
    append line "\t$key=$value"
  }
  puts $output $line
}

proc um {value} {
  global units
  return [format %.3f [expr {$value / $units}]]
}

# Forward from a net through combinational cells to registers and block pins.
# Each path found is a list {end_iterm cells nets}. A path deeper than 40
# cells is counted, not followed, and fails the step that meets it.
set deepest 40
set too_deep 0

proc walk {net cells nets} {
  global visited found deepest too_deep
  if {[dict exists $visited $net]} return
  dict set visited $net 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" || [$master isSequential]} {
      lappend found [list $iterm $cells $nets]
      continue
    }
    if {[llength $cells] >= $deepest} {
      incr too_deep
      continue
    }
    foreach out [$inst getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
      walk [$out getNet] [concat $cells [list $inst]] [concat $nets [list [$out getNet]]]
    }
  }
}

proc paths_from {net} {
  global visited found
  set visited [dict create]
  set found {}
  walk $net {} [list $net]
  return $found
}

# Backward from a net to the registers that drive it
proc drivers_of {net {depth 0}} {
  global deepest too_deep
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend registers $inst
    } elseif {$depth >= $deepest} {
      incr too_deep
    } else {
      foreach in [$inst getITerms] {
        if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
          lappend registers {*}[drivers_of [$in getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return [lsort -unique $registers]
}

proc box_of {insts} {
  set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
  set sx 0.0; set sy 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
    set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
    set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $insts]
  return [list $x0 $y0 $x1 $y1 [expr {$sx / $count}] [expr {$sy / $count}]]
}

# Lane: registers behind each port group, and no path from pin to pin
if {$step eq "lane"} {
  if {![info exists ::env(DATABASE)] || ![file readable $::env(DATABASE)]} { fail "cannot read the lane's database" }
  read_db $::env(DATABASE)
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set groups [dict create]
  set through {}
  set inputs 0
  set outputs 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pin [$bterm getName]
    if {$pin eq "clk"} continue
    regsub {\[\d+\]$} $pin {} group
    if {[$bterm getIoType] eq "INPUT"} {
      incr inputs
      foreach path [paths_from $net] {
        lassign $path end
        dict lappend groups $group [$end getInst]
      }
      # An output reached without a register between would be a feedthrough.
      foreach reached [dict keys $visited] {
        foreach other [$reached getBTerms] {
          if {[$other getIoType] eq "OUTPUT"} { lappend through "$pin to [$other getName]" }
        }
      }
    } else {
      incr outputs
      set registers [drivers_of $net]
      if {![llength $registers]} { lappend through "[$bterm getName] has no register behind it" }
      dict lappend groups $group {*}$registers
    }
  }
  foreach {union members} {
    inputs {part_data part_valid cur_credit rst_n}
    outputs {cur_data cur_valid part_credit lane_ready}
  } {
    set insts {}
    foreach group $members {
      if {![dict exists $groups $group]} { fail "no register behind the pins $group" }
      lappend insts {*}[dict get $groups $group]
    }
    dict set groups $union $insts
  }
  dict for {group insts} $groups {
    set insts [lsort -unique $insts]
    if {![llength $insts]} continue
    lassign [box_of $insts] x0 y0 x1 y1
    record lane_registers [dict create group $group registers [llength $insts] \
      x0 [um $x0] y0 [um $y0] x1 [um $x1] y1 [um $y1]]
  }
  record lane_feedthrough [dict create inputs $inputs outputs $outputs through [llength $through]]
  close $output
  if {$too_deep} { fail "$too_deep paths from the lane's pins run deeper than $deepest cells" }
  if {[llength $through]} {
    puts [join [lrange $through 0 19] \n]
    fail "[llength $through] lane pins pass without a register"
  }
  puts "bus_plan: lane, $inputs inputs and $outputs outputs each end at a register"
  exit 0
}

# Wire of a net by layer, and the part that lies inside a lane's outline
proc wire_of {net} {
  global wires lane_boxes longest_inside
  if {[dict exists $wires $net]} { return [dict get $wires $net] }
  set layers [dict create]
  set over [dict create]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} continue
      set layer [[$shape getTechLayer] getName]
      set dx [expr {[$shape xMax] - [$shape xMin]}]
      set dy [expr {[$shape yMax] - [$shape yMin]}]
      set length [expr {max($dx, $dy) - min($dx, $dy)}]
      dict incr layers $layer $length

      # Length along the wire that lies inside a lane's outline
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      foreach box $lane_boxes {
        lassign $box x0 y0 x1 y1
        if {$dx >= $dy && $y > $y0 && $y < $y1} {
          set inside [expr {min([$shape xMax], $x1) - max([$shape xMin], $x0)}]
        } elseif {$dx < $dy && $x > $x0 && $x < $x1} {
          set inside [expr {min([$shape yMax], $y1) - max([$shape yMin], $y0)}]
        } else {
          continue
        }
        if {$inside > 0} {
          dict incr over $layer $inside
          if {![dict exists $longest_inside $layer] || $inside > [dict get $longest_inside $layer]} {
            dict set longest_inside $layer $inside
          }
        }
      }
    }
  }
  dict set wires $net [list $layers $over]
  return [list $layers $over]
}

proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc cell_class {inst} {
  set name [clean [$inst getName]]
  foreach {pattern class} {^rebuffer setup ^split setup ^load_slew slew ^max_length length ^hold hold ^remap remap} {
    if {[regexp $pattern $name]} { return $class }
  }
  if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { return buffer }
  return logic
}

# Setup, slew and wire length repair
set repair_classes {setup slew length}

proc add_wire {total wire} {
  dict for {layer length} $wire {
    dict incr total $layer $length
  }
  return $total
}

if {$step eq "top"} {
  foreach name {DATABASE LANE_REGISTERS} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} { fail "cannot read $name" }
  }
  read_db $::env(DATABASE)
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]

  # Lanes
  set lanes {}
  set lane_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    lappend lanes $inst
    set box [$inst getBBox]
    lappend lane_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    record lane [dict create name [$inst getName] orient [$inst getOrient] \
      x0 [um [$box xMin]] y0 [um [$box yMin]] x1 [um [$box xMax]] y1 [um [$box yMax]]]
  }
  if {[llength $lanes] != 8} { fail "[llength $lanes] lanes in $::env(DATABASE), not 8" }
  set obstructed {}
  foreach obstruction [[[lindex $lanes 0] getMaster] getObstructions] {
    lappend obstructed [[$obstruction getTechLayer] getName]
  }
  record lane_obstruction [dict create layers [join [lsort -unique $obstructed] ,]]

  # Registers of the top by name
  set registers [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential]} {
      dict set registers [clean [$inst getName]] $inst
    }
  }

  # Stations of the spine
  foreach {name bus stage pattern} $stations {
    set groups [dict create]
    dict for {register inst} $registers {
      if {[regexp $pattern $register]} {
        dict lappend groups [owner $register] $inst
      }
    }
    if {![dict size $groups]} { fail "no register matches station $name ($pattern)" }
    dict for {where insts} $groups {
      lassign [box_of $insts] x0 y0 x1 y1 cx cy
      record station [dict create name $name bus $bus stage $stage owner $where registers [llength $insts] \
        x0 [um $x0] y0 [um $y0] x1 [um $x1] y1 [um $y1] cx [um $cx] cy [um $cy]]
    }
  }

  # Lane port registers, moved into each lane's place
  set channel [open $::env(LANE_REGISTERS)]
  set lane_groups [dict create]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "lane_registers"} continue
    set values [dict create]
    foreach field [lrange $fields 1 end] {
      regexp {^([^=]+)=(.*)$} $field -> key value
      dict set values $key $value
    }
    dict set lane_groups [dict get $values group] $values
  }
  close $channel
  foreach {name bus stage group} {
    lane_input particle 5 inputs
    lane_output current 1 outputs
  } {
    if {![dict exists $lane_groups $group]} { fail "the lane's registers list no group $group" }
    set values [dict get $lane_groups $group]
    foreach lane $lanes {
      set rect [odb::Rect]
      $rect init [expr {round([dict get $values x0] * $units)}] [expr {round([dict get $values y0] * $units)}] \
        [expr {round([dict get $values x1] * $units)}] [expr {round([dict get $values y1] * $units)}]
      [$lane getTransform] apply $rect
      record station [dict create name $name bus $bus stage $stage owner [owner [$lane getName]] \
        registers [dict get $values registers] x0 [um [$rect xMin]] y0 [um [$rect yMin]] \
        x1 [um [$rect xMax]] y1 [um [$rect yMax]] cx [um [expr {([$rect xMin] + [$rect xMax]) / 2.0}]] \
        cy [um [expr {([$rect yMin] + [$rect yMax]) / 2.0}]]]
    }
  }

  # Stretches
  set wires [dict create]
  set longest_inside [dict create]
  set bus_nets [dict create]
  set faults {}
  foreach {signal bus from to launch capture side} $stretches {
    set id $signal/$from-$to
    lassign [split $launch :] launch_kind launch_pattern
    lassign [split $capture :] capture_kind capture_pattern

    # Launch nets, each with its owner
    set starts {}
    if {$launch_kind eq "reg"} {
      dict for {register inst} $registers {
        if {![regexp $launch_pattern $register]} continue
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend starts [list [$iterm getNet] [owner $register] $inst]
          }
        }
      }
    } else {
      foreach lane $lanes {
        foreach iterm [$lane getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [regexp $launch_pattern [[$iterm getMTerm] getName]]} {
            lappend starts [list [$iterm getNet] [owner [$lane getName]] $iterm]
          }
        }
      }
    }
    if {![llength $starts]} { fail "$id: nothing matches $launch" }

    set cells [dict create]
    set nets [dict create]
    set routes [dict create]
    set bits [dict create]
    foreach start $starts {
      lassign $start net launch_owner launch_object
      foreach path [paths_from $net] {
        lassign $path end path_cells path_nets
        set end_inst [$end getInst]
        set end_pin [[$end getMTerm] getName]
        if {$capture_kind eq "reg"} {
          if {$end_pin ne "D" || ![regexp $capture_pattern [clean [$end_inst getName]]]} continue
          set end_owner [owner [$end_inst getName]]
          set end_object $end_inst
        } else {
          if {[[$end_inst getMaster] getType] ne "BLOCK" || ![regexp $capture_pattern $end_pin]} continue
          set end_owner [owner [$end_inst getName]]
          set end_object $end
        }
        set scope [switch $side { from {scope_of $launch_owner} to {scope_of $end_owner} default {list all} }]
        dict set bits $scope $launch_object 1
        foreach inst $path_cells { dict set cells $inst $scope 1 }
        foreach path_net $path_nets { dict set nets $path_net $scope 1 }

        # Stages along the path, from the launch to the capture
        set points [list [centre $launch_object]]
        set repairs 0
        foreach inst $path_cells {
          lappend points [centre $inst]
          if {[cell_class $inst] in $repair_classes} { incr repairs }
        }
        lappend points [centre $end_object]
        set length 0
        set longest 0
        for {set index 1} {$index < [llength $points]} {incr index} {
          lassign [lindex $points [expr {$index - 1}]] xa ya
          lassign [lindex $points $index] xb yb
          set segment [expr {abs($xb - $xa) + abs($yb - $ya)}]
          incr length $segment
          set longest [expr {max($longest, $segment)}]
        }
        dict lappend routes $scope [list $length [llength $path_cells] $repairs $longest]
      }
    }
    if {![dict size $routes]} {
      lappend faults "$id: no path from $launch to $capture"
      continue
    }

    # Each cell and net goes to its one scope, or to the shared part.
    set summary [dict create]
    foreach scope [concat [dict keys $routes] shared] {
      dict set summary $scope [dict create cells {} wire {} over {}]
    }
    dict for {inst scopes} $cells {
      set scope [expr {[dict size $scopes] == 1 ? [lindex [dict keys $scopes] 0] : "shared"}]
      dict set summary $scope cells [concat [dict get $summary $scope cells] [list $inst]]
    }
    dict for {net scopes} $nets {
      set scope [expr {[dict size $scopes] == 1 ? [lindex [dict keys $scopes] 0] : "shared"}]
      lassign [wire_of $net] layers over
      dict set summary $scope wire [add_wire [dict get $summary $scope wire] $layers]
      dict set summary $scope over [add_wire [dict get $summary $scope over] $over]
      dict set bus_nets $net 1
    }

    dict for {scope values} $summary {
      set scope_cells [dict get $values cells]
      if {$scope eq "shared" && ![llength $scope_cells] && ![dict size [dict get $values wire]]} continue
      set fields [dict create id $id signal $signal bus $bus from $from to $to scope $scope launches [llength $starts]]
      dict set fields bits [expr {[dict exists $bits $scope] ? [dict size [dict get $bits $scope]] : 0}]
      set classes [dict create setup 0 slew 0 length 0 hold 0 remap 0 buffer 0 logic 0]
      set masters [dict create]
      foreach inst $scope_cells {
        set class [cell_class $inst]
        dict incr classes $class
        if {$class in $repair_classes} { dict incr masters [[$inst getMaster] getName] }
      }
      dict for {class count} $classes { dict set fields cells_$class $count }
      dict set fields repair_masters [join [lmap {master count} $masters {string cat $master:$count}] ,]
      dict for {layer length} [dict get $values wire] { dict set fields wire_$layer [um $length] }
      dict for {layer length} [dict get $values over] { dict set fields over_$layer [um $length] }
      if {[dict exists $routes $scope]} {
        set paths [dict get $routes $scope]
        set count [llength $paths]
        set length 0; set stages 0; set repairs 0; set most 0; set longest 0
        foreach path $paths {
          lassign $path path_length path_stages path_repairs path_longest
          incr length $path_length
          incr stages $path_stages
          incr repairs $path_repairs
          set most [expr {max($most, $path_repairs)}]
          set longest [expr {max($longest, $path_longest)}]
        }
        dict set fields paths $count
        dict set fields path_length [um [expr {double($length) / $count}]]
        dict set fields path_cells [format %.2f [expr {double($stages) / $count}]]
        dict set fields path_repairs [format %.2f [expr {double($repairs) / $count}]]
        dict set fields most_repairs $most
        dict set fields segment_mean [um [expr {double($length) / ($stages + $count)}]]
        dict set fields segment_longest [um $longest]
      }
      record stretch $fields
    }
    puts "bus_plan: $id, [llength $starts] launch pins, [dict size $cells] cells, [dict size $nets] nets"
  }

  # Wire over the lanes, every signal net of the top
  set over_all [dict create]
  set over_nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set over [lindex [wire_of $net] 1]
    if {![dict size $over]} continue
    set over_all [add_wire $over_all $over]
    dict for {layer length} $over { dict incr over_nets $layer }
  }
  dict for {layer length} $over_all {
    record over_lanes [dict create layer $layer length [um $length] nets [dict get $over_nets $layer] \
      longest [um [dict get $longest_inside $layer]]]
  }
  close $output
  if {$too_deep} { lappend faults "$too_deep paths run deeper than $deepest cells" }
  if {[llength $faults]} {
    puts [join $faults \n]
    fail "[llength $faults] faults in the traces"
  }
  puts "bus_plan: top, [llength [dict keys $bus_nets]] bus nets traced"
  exit 0
}

# Timing of each stretch, flat, one corner and mode a session
proc worst_of {ends} {
  set worst {}
  foreach end $ends {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} { set worst $end }
  }
  return $worst
}

# Names hold brackets, which the getters would read as patterns.
proc pin_of {cell name} {
  foreach pin [get_pins -of_objects $cell] {
    if {[file tail [get_full_name $pin]] eq $name} { return $pin }
  }
  return ""
}

proc launch_clock {end kind} {
  set pin [pin_of [get_cells -of_objects [get_property $end startpoint]] CLK]
  if {$pin eq ""} { return "" }
  return [get_property $pin [expr {$kind eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]]
}

# Capture clock after launch clock, each as the analysis takes it
proc clock_offset {end kind launch} {
  set pin [pin_of [get_cells -of_objects [get_property $end endpoint]] CLK]
  if {$pin eq "" || $launch eq ""} { return "" }
  set capture [get_property $pin [expr {$kind eq "max" ? "arrival_min_rise" : "arrival_max_rise"}]]
  return [format %.1f [expr {$capture - $launch}]]
}

proc measure {kind arguments} {
  set end [worst_of [find_timing_paths -path_delay $kind {*}$arguments -group_path_count 1 -endpoint_path_count 1]]
  if {$end eq ""} { return {} }
  set clock [launch_clock $end $kind]
  set delay [expr {$clock eq "" ? "" : [format %.1f [expr {[get_property $end arrival] - $clock}]]}]
  return [list [format %.1f [get_property $end slack]] $delay [clock_offset $end $kind $clock] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

if {$step eq "timing"} {
  source [file join [file dirname [info script]] flat_setup.tcl]

  set registers [dict create]
  foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {[string first / $name] < 0} { dict set registers $name $cell }
  }
  set lane_pins [dict create]
  foreach lane $lanes {
    foreach pin [get_pins $lane/*] {
      dict set lane_pins [get_full_name $pin] [list [owner $lane] [file tail [get_full_name $pin]] $pin]
    }
  }

  # ends(spec, role) gives {scope objects} pairs
  proc ends {spec role} {
    global registers lane_pins
    lassign [split $spec :] kind pattern
    set found [dict create]
    if {$kind eq "reg"} {
      dict for {name cell} $registers {
        if {![regexp $pattern $name]} continue
        set object [expr {$role eq "launch" ? $cell : [pin_of $cell D]}]
        dict lappend found [scope_of [owner $name]] $object
      }
    } else {
      set direction [expr {$role eq "launch" ? "output" : "input"}]
      dict for {name values} $lane_pins {
        lassign $values lane pin object
        if {[regexp $pattern $pin] && [get_property $object direction] eq $direction} {
          dict lappend found [scope_of $lane] $object
        }
      }
    }
    return $found
  }

  proc option {spec role} {
    lassign [split $spec :] kind
    if {$kind eq "pin"} { return -through }
    return [expr {$role eq "launch" ? "-from" : "-to"}]
  }

  set faults {}
  set worst_setup {}
  set worst_hold {}
  foreach {signal bus from to launch capture side} $stretches {
    set id $signal/$from-$to
    set launches [ends $launch launch]
    set captures [ends $capture capture]
    if {![dict size $launches] || ![dict size $captures]} {
      lappend faults "$id: no launch or capture in the flat netlist"
      continue
    }
    set all_launches [concat {*}[dict values $launches]]
    set all_captures [concat {*}[dict values $captures]]
    set scopes [switch $side { from {dict keys $launches} to {dict keys $captures} default {list all} }]
    foreach scope [lsort $scopes] {
      set launch_objects [expr {$side eq "from" ? [dict get $launches $scope] : $all_launches}]
      set capture_objects [expr {$side eq "to" ? [dict get $captures $scope] : $all_captures}]
      set arguments [list [option $launch launch] $launch_objects [option $capture capture] $capture_objects]
      set fields [dict create id $id scope $scope corner $corner mode $mode]
      foreach {kind label} {max setup min hold} {
        set result [measure $kind $arguments]
        if {![llength $result]} {
          lappend faults "$id $scope: no $label path"
          continue
        }
        lassign $result slack delay offset start end
        dict set fields ${label}_slack $slack
        dict set fields ${label}_delay $delay
        dict set fields ${label}_clock $offset
        dict set fields ${label}_from $start
        dict set fields ${label}_to $end
        if {$slack < 0} { lappend faults "$id $scope: $label slack $slack ps" }
        set worst_var worst_$label
        if {[set $worst_var] eq "" || $slack < [lindex [set $worst_var] 0]} {
          set $worst_var [list $slack "$id $scope"]
        }
      }
      record timing $fields
    }
  }
  close $output
  set figure [format "%s %s: stretch setup at least %s ps (%s), hold at least %s ps (%s); parasitics %s" $corner $mode \
    [lindex $worst_setup 0] [lindex $worst_setup 1] [lindex $worst_hold 0] [lindex $worst_hold 1] $parasitics]
  if {[llength $faults]} {
    puts [join [lrange $faults 0 19] \n]
    puts "bus_plan: FAIL $figure"
    exit 1
  }
  puts "bus_plan: PASS $figure"
}
