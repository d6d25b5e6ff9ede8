# Instances and spare-cell pins of one level, for checks/spares.py

proc fail {message} {
  puts "spares_dump: FAIL $message"
  exit 1
}

foreach name {DATABASE OUTPUT} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
if {![file readable $::env(DATABASE)]} { fail "cannot read $::env(DATABASE)" }
read_db $::env(DATABASE)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set output [open $::env(OUTPUT) w]
puts $output [join [list level [$block getName] $::env(DATABASE)] \t]

# Clock buffers
# The top's trunk from its clock port to the tree is buffered on nets of signal
# type SIGNAL, so buffers and inverters fed from a clock net are followed as well.
proc single_stage {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    switch [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

set trunk {}
set queue {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} { lappend queue $net }
}
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [dict exists $trunk $inst] || ![single_stage [$inst getMaster]]} continue
    dict set trunk $inst 1
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend queue [$other getNet] }
    }
  }
}

# Instances
set classes [dict create spare 0 tie 0 logic 0 clock 0 physical 0]
set grouped {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[regexp {^spare_g[0-9]{2}_tie_[0-9]+$} $name]} {
    set class tie
  } elseif {[regexp {^spare_g[0-9]{2}_[a-z0-9]+_[0-9]+$} $name]} {
    set class spare
  } elseif {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP|fakeregfile)} [$master getName]]} {
    set class physical
  } else {
    set class [expr {[dict exists $trunk $inst] ? "clock" : "logic"}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { set class clock }
    }
  }
  if {$class in {spare tie}} { lappend grouped $inst }
  dict incr classes $class
  set box [$inst getBBox]
  puts $output [join [list inst $name [$master getName] \
    [format %.3f [expr {([$box xMin] + [$box xMax]) / 2 / $units}]] \
    [format %.3f [expr {([$box yMin] + [$box yMax]) / 2 / $units}]] \
    [expr {[$inst isDoNotTouch] ? 1 : 0}] [expr {[$inst isPlaced] ? 1 : 0}] $class] \t]
}

# Pins of the spare and tie cells
# Supply nets hold every cell of the level, so each net is looked at only once.
set seen {}
set pins 0
foreach inst $grouped {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    switch [$mterm getSigType] {
      POWER - GROUND { set direction power }
      CLOCK { set direction clock }
      default { set direction [string tolower [$mterm getIoType]] }
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set facts [list - - 0 - -]
    } elseif {[dict exists $seen $net]} {
      set facts [dict get $seen $net]
    } else {
      set driver [list - -]
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [list [[[$other getInst] getMaster] getName] [[$other getInst] getName]]
          break
        }
      }
      if {[lindex $driver 0] eq "-"} {
        foreach port [$net getBTerms] {
          if {[$port getIoType] eq "INPUT"} { set driver [list port [$port getName]] }
        }
      }
      set others [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
      set facts [concat [list [$net getName] [$net getSigType] $others] $driver]
      dict set seen $net $facts
    }
    puts $output [join [concat [list pin [$inst getName] [$mterm getName] $direction] $facts] \t]
    incr pins
  }
}

puts $output [join [list end [llength [$block getInsts]] $pins] \t]
close $output
puts "spares_dump: [$block getName] from $::env(DATABASE): [llength [$block getInsts]] instances\
  ([join [lmap {class count} $classes {string cat "$count $class"}] {, }]), $pins spare and tie pins"
