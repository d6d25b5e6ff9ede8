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
