# Kit libraries

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# Flip-flops and clock buffers come from the first flavour
set vt_flavours {LVT RVT SLVT}
set vt_tags {L R SL}

# Keep the tiny drives, the unscannable flop and the cells that only scan or clock gating may place
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*}

# List a corner's standard-cell Liberty files
proc corner_libs {corner} {
  global lib_dir vt_flavours
  set libs {}
  foreach vt $vt_flavours {
    lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $libs
}

# Macro views, typical only
set sram_masters {fakeram7_256x256 fakeregfile_64x64 fakeregfile_32x46}

proc macro_lef {master} {
  global platform_dir
  return $platform_dir/lef/$master.lef
}

proc macro_lib {master} {
  global lib_dir
  return $lib_dir/$master.lib
}
