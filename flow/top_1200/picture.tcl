# Picture of a stage, drawn from its DEF
set platform $::env(PLATFORM_DIR)
set stage $::env(STAGE)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(LANE_LEF)
read_def $::env(BUILD_DIR)/$stage.def

# Display settings only take in a shown view, which is closed again after.
set view {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
}
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "$::env(BUILD_DIR)/$stage.png"}]
append view "save_image -width $width $picture\n"
gui::show $view false
