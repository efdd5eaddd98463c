# Draws a layout from its DEF into a PNG, with the LEFs of the run-time platform.
set platform_dir $::env(PLATFORM_DIR)
set def_file $::env(DEF_FILE)
set image_file [file normalize $::env(IMAGE_FILE)]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x64 fakeram7_256x32} {
  read_lef $platform_dir/lef/$master.lef
}
read_def $def_file

gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Instances/Physical/*" visible true
# Without -area an offscreen session has no window size yet and writes nothing.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
save_image -width 2000 -area [list 0 0 [expr {[$die xMax] / double($dbu)}] \
  [expr {[$die yMax] / double($dbu)}]] $image_file
exit
