# Views of a hardened level for its parent
source flow/lib/platform.tcl
source flow/lib/corners.tcl

# Read the placed level in one corner
set corner $::env(VIEW_CORNER)
set view_dir $build_dir/views
file mkdir $view_dir
load_corners $corner
read_db $build_dir/3_place.odb
load_parasitics

# Drop the port driver from the constraints
# The timing model would otherwise count the driving cell into every arc.
set source [open $::env(SDC_FILE) r]
set view_sdc [open $view_dir/$design.view.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $view_sdc $line
  }
}
close $source
close $view_sdc
set ::clock_tree_built 0
read_sdc $view_dir/$design.view.sdc

# Estimate the clock trees in this session only
# An unbuffered clock net would give the model about 1 ns of insertion delay.
# The tree built here is not saved, so the placed database stays as it is.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable
set ::clock_tree_built 1
read_sdc $view_dir/$design.view.sdc

# Write the timing model of this corner
estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib

# Write the abstract once, with every used layer blocked over the outline
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
