set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeram7_64x256.lef
read_def $::env(PICTURE_DEF)

# VIEW
# Supply wires would hide the cells, so only cells, macros and pins are drawn.
set view {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Layers/M4" visible true
  gui::set_display_controls "Layers/M5" visible true
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
}
append view "save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)"
gui::show $view false
