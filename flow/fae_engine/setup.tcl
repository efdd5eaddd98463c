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
proc read_libraries {} {
  global corners vt_tags lib_dir macro_masters
  define_corners {*}$corners
  foreach corner $corners {
    foreach vt $vt_tags {
      set flavor ${vt}VT
      foreach name [list \
          AO_${flavor}_${corner}_nldm_211120.lib.gz \
          INVBUF_${flavor}_${corner}_nldm_220122.lib.gz \
          OA_${flavor}_${corner}_nldm_211120.lib.gz \
          SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz \
          SEQ_${flavor}_${corner}_nldm_220123.lib] {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_$name
      }
    }
    foreach master $macro_masters {
      read_liberty -corner $corner $lib_dir/$master.lib
    }
    read_liberty -corner $corner [slice_lib $corner]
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

# Reopens the database of an earlier stage with its timing
proc open_stage {name} {
  global result_dir sdc_file platform_dir
  read_libraries
  read_db $result_dir/$name.odb
  read_sdc $sdc_file
  source $platform_dir/setRC.tcl
}

proc save_stage {name} {
  global result_dir
  write_db $result_dir/$name.odb
  write_def $result_dir/$name.def
}

# Cells kept out of every repair
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# Tap cell of the first flavour
set tap_master TAPCELL_ASAP7_75t_[lindex $vt_tags 0]
