# Settings come from the environment, so that make and a hand run agree.
proc flow_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set_thread_count [flow_setting THREADS 4]

set flow_dir [file dirname [file normalize [info script]]]
set platform_dir [flow_setting PLATFORM_DIR build/platform/asap7]
set result_dir [flow_setting RESULTS_DIR build/fae_engine/pnr]
set netlist [flow_setting NETLIST build/fae_engine/synth/synth.v]
set sdc_file [flow_setting SDC_FILE constraints/fae_engine.func.sdc]
set shift_sdc_file [flow_setting SHIFT_SDC_FILE constraints/fae_engine.shift.sdc]
set slice_lef [flow_setting SLICE_LEF build/fae_slice/pnr/fae_slice.lef]
set vt_tags [flow_setting VT_TAGS "R L SL"]
set corners [flow_setting CORNERS "SS FF"]
file mkdir $result_dir

set macro_masters {fakeram_256x64 fakeregfile_64x64}
set lib_dir $platform_dir/lib/NLDM
if {![file isdirectory $lib_dir]} {
  set lib_dir $platform_dir/lib
}

# Slice timing views, one file a corner (SLICE_LIB_SS and so on), else SLICE_LIB for all
proc slice_lib {corner} {
  set view [flow_setting SLICE_LIB_$corner [flow_setting SLICE_LIB ""]]
  if {$view eq ""} {
    set view build/fae_slice/pnr/fae_slice_$corner.lib
  }
  return $view
}

# TIMING LIBRARIES
# The macros have a typical view only, which stands in at every corner.
proc corner_libraries {corner} {
  global vt_tags lib_dir macro_masters
  set files {}
  foreach vt $vt_tags {
    set flavor ${vt}VT
    foreach name [list \
        AO_${flavor}_${corner}_nldm_211120.lib.gz \
        INVBUF_${flavor}_${corner}_nldm_220122.lib.gz \
        OA_${flavor}_${corner}_nldm_211120.lib.gz \
        SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz \
        SEQ_${flavor}_${corner}_nldm_220123.lib] {
      lappend files $lib_dir/asap7sc7p5t_$name
    }
  }
  foreach master $macro_masters {
    lappend files $lib_dir/$master.lib
  }
  lappend files [slice_lib $corner]
  return $files
}

proc read_libraries {} {
  global corners
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [corner_libraries $corner] {
      read_liberty -corner $corner $file
    }
  }
}

# TECHNOLOGY, CELLS AND BLOCKS
proc read_physical {} {
  global platform_dir vt_tags macro_masters slice_lef
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }
  read_lef $slice_lef
}

# CONSTRAINTS
# Before the tree only the functional mode is timed. Behind it the port budgets count from the
# registers' mean clock arrival, so the constraints are read again with the clocks propagated,
# and the shift mode joins at every corner, so that hold and removal are repaired in both modes.
proc read_constraints {} {
  global sdc_file shift_sdc_file corners
  read_sdc -mode func $sdc_file
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    return
  }
  set_propagated_clock [all_clocks]

  read_sdc -mode shift $shift_sdc_file
  set_propagated_clock [all_clocks]
  foreach corner $corners {
    define_scene shift_$corner -mode shift -liberty [corner_libraries $corner]
  }
  set_mode func
}

# Reopens the database of an earlier stage with its timing
proc open_stage {name} {
  global result_dir platform_dir
  read_libraries
  read_db $result_dir/$name.odb
  source $platform_dir/setRC.tcl
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_wire_rc -clock -layer M5
  }
  read_constraints
}

proc save_stage {name} {
  global result_dir
  write_db $result_dir/$name.odb
  write_def $result_dir/$name.def
}

# Cells kept out of every repair
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# The delay cells, which the *xp* pattern bars, are freed for hold repair behind the tree.
# With buffers alone the hold cells at the pass-through's first stage found no room.
set hold_delay_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* \
  */HB4xp67_ASAP7_75t_*}

# Tap cell of the first flavour
set tap_master TAPCELL_ASAP7_75t_[lindex $vt_tags 0]
