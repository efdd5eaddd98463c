# Draws a layout from its DEF into a PNG, with the LEFs of the run-time platform.
set platform_dir $::env(PLATFORM_DIR)
set def_file $::env(DEF_FILE)
set image_file [file normalize $::env(IMAGE_FILE)]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x64 fakeram7_256x32 fakeregfile_64x64} {
  read_lef $platform_dir/lef/$master.lef
}
if {[info exists ::env(EXTRA_LEFS)]} {
  foreach lef $::env(EXTRA_LEFS) {
    read_lef $lef
  }
}
read_def $def_file

# The supply straps would hide the cells, so they are drawn only on request.
set show_power [expr {[info exists ::env(SHOW_POWER)] && $::env(SHOW_POWER)}]
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Power" visible $show_power
gui::set_display_controls "Nets/Ground" visible $show_power
gui::set_display_controls "Instances/Physical/*" visible true

# Without -area an offscreen session has no window size yet and writes nothing.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set image_width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 2000}]
save_image -width $image_width -area [list 0 0 [expr {[$die xMax] / double($dbu)}] \
  [expr {[$die yMax] / double($dbu)}]] $image_file
exit
