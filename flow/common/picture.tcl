set platform_dir $::env(PLATFORM_DIR)
set def_file $::env(DEF_FILE)
set image_file [file normalize $::env(IMAGE_FILE)]
set image_width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 900}]

# LIBRARIES AND LAYOUT
set memory_masters {fakeram_256x64 fakeram7_256x32 fakeregfile_64x64}
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $memory_masters {
  read_lef $platform_dir/lef/$master.lef
}
if {[info exists ::env(EXTRA_LEFS)]} {
  foreach lef $::env(EXTRA_LEFS) {
    read_lef $lef
  }
}
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# WIRES
# Only the supply nets are drawn. The signal wires of the upper layers would cover
# the floorplan at this scale.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Shape Types/Pins" visible false
gui::set_display_controls "Layers/*" visible false

# power straps, faded
foreach {layer color} {M5 #7070ff20 M8 #c0c0c020 M9 #c0c0c020} {
  gui::set_display_controls "Layers/$layer" visible true
  gui::set_display_controls "Layers/$layer" color $color
}

# BLOCKS
# Macros and partitions are filled from their M3 obstruction, which every abstract
# here carries over its whole outline. The few M3 supply shapes are via pads, too
# small to be drawn at this scale. A partition also blocks M5, so it is drawn lighter
# than a memory.
gui::set_display_controls "Layers/M3" visible true
gui::set_display_controls "Layers/M3" color #1c4a6eff
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true

# The selection outline is drawn above the fills, so abutting macros stay apart.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    gui::selection_add_inst [$inst getName]
  }
}

# REGIONS
# The members of each placement group are drawn in highlight group 15 (turquoise).
gui::set_display_controls "Misc/Regions" visible true
gui::set_display_controls "Misc/Regions" color #ffa50030
set grouped [dict create]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    gui::highlight_inst [$inst getName] 15
    dict set grouped [$inst getName] [$group getName]
  }
}

# STANDARD CELLS
# Highlighted cells are drawn at any scale, where plain ones below a pixel are dropped.
# Group 14 is a dark indigo, so the logic reads as a faint fill. Cells named in
# HIGHLIGHT_FILE, one a line, such as those that an ECO added, go in group 1 (yellow).
set marked [dict create]
if {[info exists ::env(HIGHLIGHT_FILE)] && $::env(HIGHLIGHT_FILE) ne ""} {
  set highlight [open $::env(HIGHLIGHT_FILE)]
  foreach name [split [read $highlight] "\n"] {
    if {$name ne ""} {
      dict set marked $name 1
    }
  }
  close $highlight
}
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $marked $name]} {
    gui::highlight_inst $name 1
  } elseif {[[$inst getMaster] getType] eq "CORE" && ![dict exists $grouped $name]} {
    gui::highlight_inst $name 14
  }
}

# LABELS
# One label per top-level instance that holds blocks, at the middle of their bounding box.
set label_boxes [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set owner [lindex [split [string map {\\ {}} [$inst getName]] .] 0]
    dict lappend label_boxes $owner [$inst getBBox]
  }
}
dict for {owner boxes} $label_boxes {
  set x_min Inf
  set y_min Inf
  set x_max -Inf
  set y_max -Inf
  foreach box $boxes {
    set x_min [expr {min($x_min, [$box xMin])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_max [expr {max($y_max, [$box yMax])}]
  }
  gui::add_label [expr {($x_min + $x_max) / 2.0 / $dbu}] [expr {($y_min + $y_max) / 2.0 / $dbu}] \
    $owner center white 14
}

foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    gui::add_label [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {[$box yMax] / double($dbu) + 1.0}] [$region getName] "bottom center" white 10
  }
}

# IMAGE
# Without -area an offscreen session has no window size yet and writes nothing.
set die [$block getDieArea]
save_image -width $image_width -area [list 0 0 [expr {[$die xMax] / double($dbu)}] \
  [expr {[$die yMax] / double($dbu)}]] $image_file
exit
