# Shared by the spare stages of both levels

set level $::env(LEVEL)
set eco_dir $::env(BUILD_DIR)

if {$level eq "cdu_lane"} {
  source $::env(LANE_FLOW_DIR)/common.tcl
  source $::env(LANE_FLOW_DIR)/floorplan_settings.tcl
} else {
  source $::env(TOP_FLOW_DIR)/common.tcl
}
set reports $eco_dir/reports
file mkdir $reports

# A stage database with its level's views, constraints and wire values. The
# lane's flow frees scan_en, as its own stages do, unless the constraints are
# to stand as sign-off reads them.
proc eco2_load {database {corners SS} {as_signed_off 0}} {
  global level
  if {$level eq "cdu_lane"} {
    if {![file exists $database]} { fail "missing $database" }
    read_db $database
    read_timing_views $corners
    set_layout_rules
    set ::clock_tree_built 1
    read_constraints
    if {!$as_signed_off} {
      time_scan_paths
    }
  } else {
    read_libraries $corners
    read_db $database
    read_constraints 1
    set_cell_choice
    set_wire_values
  }
}

proc eco2_routing_layers {} {
  global level top_routing_layer
  if {$level eq "cdu_lane"} {
    set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
    set_global_routing_layer_adjustment M2-$top_routing_layer 0.25
  }
}

proc eco2_spares {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_g* [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc eco2_write_list {path items} {
  set file [open $path w]
  foreach item $items {
    puts $file $item
  }
  close $file
}

proc eco2_read_list {path} {
  set file [open $path]
  set items [split [string trim [read $file]] \n]
  close $file
  return [lsearch -all -inline -not -exact $items {}]
}
