# Shared by release 1.3's stages: release 1.2's loading and list helpers

source $::env(ECO2_FLOW_DIR)/common.tcl

# Master, place and orientation of every cell, for the judgement that only
# metal changed
proc eco3_placement {block} {
  set placed {}
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] \
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $placed
}

proc eco3_same_placement {before block} {
  set after [eco3_placement $block]
  set changed {}
  dict for {name place} $before {
    if {![dict exists $after $name] || [dict get $after $name] ne $place} { lappend changed $name }
  }
  if {[llength $changed] || [dict size $after] != [dict size $before]} {
    error "[llength $changed] cells changed master, place or orientation, such as [lrange $changed 0 4];\
      [dict size $after] cells against [dict size $before]"
  }
}

proc eco3_write_placement {path placed} {
  set file [open $path w]
  dict for {name place} $placed {
    puts $file [list $name $place]
  }
  close $file
}

proc eco3_read_placement {path} {
  set file [open $path]
  set placed {}
  foreach line [split [string trim [read $file]] \n] {
    dict set placed [lindex $line 0] [lindex $line 1]
  }
  close $file
  return $placed
}

# A net's wire as a list of the decoder's steps, and back. The splice copies
# wires between sessions this way, since an incremental DEF read leaves the
# wires of existing nets out.
proc eco3_wire_steps {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set steps {}
  while 1 {
    set op [$decoder next]
    switch $op \
      $odb::dbWireDecoder_PATH { lappend steps [list path [[$decoder getLayer] getName] [$decoder getWireType]] } \
      $odb::dbWireDecoder_JUNCTION { lappend steps [list junction [$decoder getJunctionValue] [$decoder getWireType]] } \
      $odb::dbWireDecoder_POINT { lappend steps [list point {*}[$decoder getPoint]] } \
      $odb::dbWireDecoder_POINT_EXT { lappend steps [list point_ext {*}[$decoder getPoint_ext]] } \
      $odb::dbWireDecoder_TECH_VIA { lappend steps [list tech_via [[$decoder getTechVia] getName]] } \
      $odb::dbWireDecoder_VIA { lappend steps [list via [[$decoder getVia] getName]] } \
      $odb::dbWireDecoder_RECT { lappend steps [list rect {*}[$decoder getRect]] } \
      $odb::dbWireDecoder_RULE { lappend steps [list rule [[$decoder getRule] getName]] } \
      $odb::dbWireDecoder_ITERM - $odb::dbWireDecoder_BTERM { } \
      $odb::dbWireDecoder_END_DECODE { break } \
      default { error "wire step $op is not handled" }
  }
  return $steps
}

proc eco3_build_wire {net steps} {
  set block [$net getBlock]
  set tech [[ord::get_db] getTech]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set count [llength $steps]
  for {set index 0} {$index < $count} {incr index} {
    set step [lindex $steps $index]
    set rule NULL
    set next [lindex $steps [expr {$index + 1}]]
    if {[lindex $next 0] eq "rule"} {
      set rule [$block findNonDefaultRule [lindex $next 1]]
      set layer_name [lindex $step 1]
      if {[lindex $step 0] eq "path"} {
        set rule [$rule getLayerRule [$tech findLayer $layer_name]]
      }
    }
    switch [lindex $step 0] {
      path {
        set layer [$tech findLayer [lindex $step 1]]
        if {$rule ne "NULL"} { $encoder newPath $layer [lindex $step 2] $rule } else { $encoder newPath $layer [lindex $step 2] }
      }
      junction {
        if {$rule ne "NULL"} { error "a junction with a rule on [$net getName] is not handled" }
        $encoder newPath [lindex $step 1] [lindex $step 2]
      }
      point { $encoder addPoint [lindex $step 1] [lindex $step 2] }
      point_ext { $encoder addPoint [lindex $step 1] [lindex $step 2] [lindex $step 3] }
      tech_via { $encoder addTechVia [$tech findVia [lindex $step 1]] }
      via { $encoder addVia [$block findVia [lindex $step 1]] }
      rect { $encoder addRect {*}[lrange $step 1 4] }
      rule { }
    }
  }
  $encoder end
}
