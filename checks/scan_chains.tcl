# Scan chains of a stitched database, traced pin by pin

proc fail {message} {
  puts stderr "scan_chains: $message"
  exit 1
}

foreach name {DATABASE CHAINS} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
if {![file readable $::env(DATABASE)]} { fail "cannot read $::env(DATABASE)" }
read_db $::env(DATABASE)
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$::env(DATABASE) holds no block" }

# Pins that take a chain in, and the pin that carries it on
proc chain_output {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  set cell [$master getName]
  if {[$master isBlock]} {
    if {[regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
      return [list lane $index [$inst findITerm "scan_out\[$index\]"]]
    }
    return {}
  }
  if {[regexp {^SDF[HL]x} $cell] && $pin eq "SI"} {
    return [list flop {} [$inst findITerm QN]]
  }
  if {[regexp {^D[HL]Lx} $cell] && $pin eq "D"} {
    return [list lockup {} [$inst findITerm Q]]
  }
  return {}
}

# Buffers and inverters are followed, since hold repair may put them on a
# scan path. Anything else on the net is a functional load.
proc repeater_kind {master} {
  set name [$master getName]
  if {[regexp {^(INV|CKINV)} $name]} { return inverting }
  if {[regexp {^(BUF|HB\d)} $name]} { return plain }
  return ""
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Every chain pin and scan_out port that a net reaches, with the inversion
# on the way
proc chain_loads {net inverted depth} {
  set found {}
  if {$depth > 16} { return $found }
  foreach bterm [$net getBTerms] {
    if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
      lappend found [list port $index $bterm $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set next [chain_output $iterm]
    if {[llength $next]} {
      lappend found [list [lindex $next 0] [lindex $next 1] $iterm $inverted]
      continue
    }
    set kind [repeater_kind [[$iterm getInst] getMaster]]
    if {$kind eq ""} continue
    set out [output_iterm [$iterm getInst]]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
    set flip [expr {$kind eq "inverting" ? !$inverted : $inverted}]
    lappend found {*}[chain_loads [$out getNet] $flip [expr {$depth + 1}]]
  }
  return $found
}

# Scan inputs in index order
set inputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    dict set inputs $index $bterm
  }
}
if {[dict size $inputs] == 0} { fail "no scan_in ports" }

# Each chain from its scan input to its scan output
set record [open $::env(CHAINS) w]
puts $record "chain\tposition\telement\tkind\tdetail\tinverted"
set seen [dict create]
set faults {}
foreach index [lsort -integer [dict keys $inputs]] {
  set net [[dict get $inputs $index] getNet]
  if {$net eq "NULL"} {
    lappend faults "scan_in\[$index\] is not connected"
    continue
  }
  set position 0
  while 1 {
    set loads [chain_loads $net 0 0]
    if {[llength $loads] != 1} {
      set names [lmap load $loads {
        expr {[lindex $load 0] eq "port" ? [[lindex $load 2] getName] : "[[[lindex $load 2] getInst] getName]/[[[lindex $load 2] getMTerm] getName]"}
      }]
      lappend faults "chain $index at position $position: net [$net getName] reaches [llength $loads] chain pins ($names)"
      break
    }
    lassign [lindex $loads 0] kind detail pin inverted
    incr position
    if {$kind eq "port"} {
      puts $record "$index\t$position\tscan_out\[$detail\]\tport\t$detail\t$inverted"
      if {$detail != $index} { lappend faults "chain $index ends at scan_out\[$detail\]" }
      break
    }
    set inst [$pin getInst]
    set name [$inst getName]
    set key $name/$detail
    if {[dict exists $seen $key]} {
      lappend faults "chain $index passes $name twice (position $position)"
      break
    }
    dict set seen $key $index
    if {$kind eq "flop"} { set detail [[$inst getMaster] getName] }
    puts $record "$index\t$position\t$name\t$kind\t$detail\t$inverted"
    set out [lindex [chain_output $pin] 2]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} {
      lappend faults "chain $index stops at the open output of $name"
      break
    }
    set net [$out getNet]
  }
}
close $record

# A spare flop holds D, SI and SE on tie cells and drives nothing, and stays
# off the chains until a fix uses it.
proc spare_flop {inst} {
  foreach name {D SI SE} {
    set pin [$inst findITerm $name]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { return 0 }
    set tied 0
    foreach other [[$pin getNet] getITerms] {
      if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} { set tied 1 }
    }
    if {!$tied} { return 0 }
  }
  set out [$inst findITerm QN]
  if {$out ne "NULL" && [$out getNet] ne "NULL" && [llength [[$out getNet] getITerms]] > 1} { return 0 }
  return 1
}

# A spare flop that a metal-only fix took into use keeps SI and SE tied, so
# it holds function state off the chains and is not scan-tested.
proc used_spare_flop {inst} {
  if {![string match spare_g* [$inst getName]]} { return 0 }
  foreach name {SI SE} {
    set pin [$inst findITerm $name]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { return 0 }
    set tied 0
    foreach other [[$pin getNet] getITerms] {
      if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} { set tied 1 }
    }
    if {!$tied} { return 0 }
  }
  return 1
}

# Every flop of the block belongs to a chain, spares aside.
set flops 0
set spares 0
set used {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  if {[$master isBlock] || ![regexp {^(DFF|SDF)} $cell]} continue
  if {![dict exists $seen [$inst getName]/] && [spare_flop $inst]} {
    incr spares
    continue
  }
  if {![dict exists $seen [$inst getName]/] && [used_spare_flop $inst]} {
    lappend used [$inst getName]
    continue
  }
  incr flops
  if {![regexp {^SDF[HL]x} $cell]} {
    lappend faults "[$inst getName] is a $cell, which cannot shift"
  } elseif {![dict exists $seen [$inst getName]/]} {
    lappend faults "[$inst getName] is in no chain"
  }
}

# Netlist
if {[info exists ::env(NETLIST)] && $::env(NETLIST) ne ""} {
  write_verilog $::env(NETLIST)
}

if {[llength $faults]} {
  puts [join [lrange $faults 0 29] \n]
  fail "[llength $faults] chain faults in $::env(DATABASE)"
}
set used_text ""
if {[llength $used]} { set used_text ", and [llength $used] used spare flops off the chains, not scan-tested ([join $used {, }])" }
puts "scan_chains: [dict size $inputs] chains through $flops flops in $::env(DATABASE), $spares spare flops off the chains$used_text"
