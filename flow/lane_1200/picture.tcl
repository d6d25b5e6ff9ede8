source [file join [file dirname [info script]] common.tcl]

read_physical_views
read_def $::env(PICTURE_DEF)

# Cells and blockages without the grid, which hides them
proc draw {} {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/*" visible true
  gui::set_display_controls "Blockages/*" visible true
  save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE)
}
gui::show draw false
