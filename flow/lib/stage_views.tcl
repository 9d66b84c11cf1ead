# Timing views of a hardened level for its parent
source flow/lib/platform.tcl
source flow/lib/corners.tcl

# Write one corner per session
# With several corners loaded, the fast view would take the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set source $::env(VIEW_SOURCE)
if {$source eq "final"} {
  set view_dir $build_dir/views
} else {
  set view_dir $build_dir/estimate
}
file mkdir $view_dir
load_corners $corner

# Drop the port driver from the constraints
# The timing model would otherwise count the driving cell into every arc.
set sdc_in [open $::env(SDC_FILE) r]
set view_sdc_file $view_dir/$design.view.sdc
set view_sdc [open $view_sdc_file w]
foreach line [split [read $sdc_in] "\n"] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $view_sdc $line
  }
}
close $sdc_in
close $view_sdc

if {$source eq "final"} {
  # Read the routed level and its extracted parasitics
  read_db $build_dir/6_final.odb
  set ::clock_tree_built 1
  read_sdc $view_sdc_file
  read_spef $build_dir/6_final.spef
} else {
  # Build the trees in this session only
  # An unbuffered clock net would give the model about 1 ns of insertion delay.
  # The tree is not saved, so the placed database stays as it is.
  read_db $build_dir/3_place.odb
  load_parasitics
  set ::clock_tree_built 0
  read_sdc $view_sdc_file
  clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable
  set ::clock_tree_built 1
  read_sdc $view_sdc_file
  estimate_parasitics -placement
}

# Write the timing model of this corner
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
