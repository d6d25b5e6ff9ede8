# Shared by the ECO stages: the top's procedures and a few of the ECO's own

source $::env(TOP_FLOW_DIR)/common.tcl

proc eco_drivers {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  return $drivers
}

proc eco_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc eco_write_list {path items} {
  set file [open $path w]
  foreach item $items {
    puts $file $item
  }
  close $file
}

proc eco_read_list {path} {
  set file [open $path]
  set items [split [string trim [read $file]] \n]
  close $file
  return [lsearch -all -inline -not -exact $items {}]
}

proc eco_instance_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend names [$inst getName]
  }
  return $names
}

# Instances that the ECO added, by their names' prefix
proc eco_new_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match eco1_* [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}
