# Settings come from the environment, so that make and a hand run agree.
proc flow_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set_thread_count [flow_setting THREADS 4]

set platform_dir [flow_setting PLATFORM_DIR build/platform/asap7]
set result_dir [flow_setting RESULTS_DIR build/fae_slice/pnr]
file mkdir $result_dir

# TECHNOLOGY AND CELLS
set vt_tags [flow_setting VT_TAGS "R L SL"]
set macro_masters {fakeram_256x64 fakeram7_256x32}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}

# TIMING LIBRARIES
# The macros have a typical view only, which stands in at every corner.
set corners [flow_setting CORNERS "SS FF"]
set lib_dir $platform_dir/lib/NLDM
if {![file isdirectory $lib_dir]} {
  set lib_dir $platform_dir/lib
}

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
}

# Cells kept out of every repair
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
