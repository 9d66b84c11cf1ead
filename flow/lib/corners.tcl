# Corners and parasitics

# Load the Liberty of each corner, hardened blocks by their own views
# Stages ahead of the blocks' routing read the blocks' placement estimates.
proc load_corners {corners {view_dir views}} {
  global macro_masters blocks
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
    foreach master $macro_masters {
      read_liberty -corner $corner [macro_lib $master]
    }
    foreach block $blocks {
      read_liberty -corner $corner build/$block/$view_dir/${block}_$corner.lib
    }
  }
}

# Set the extraction estimates of the kit, then the level's clock wires
proc load_parasitics {} {
  global platform_dir level
  source $platform_dir/setRC.tcl
  uplevel #0 [list source flow/$level/clock.tcl]
}

# Read the constraints with the clocks still ideal
proc read_constraints {} {
  set ::clock_tree_built 0
  read_sdc $::env(SDC_FILE)
}
