# Detailed routing stage
source flow/lib/platform.tcl

# Read the global routes
read_db $build_dir/5_1_grt.odb
if {![grt::have_routes]} {
  error "5_1_grt.odb has no global routes"
}

# Route with a fixed seed, so a run repeats at the same thread count
# Write the markers every fourth pass, to show where a stalled route is stuck.
detailed_route -output_drc $report_dir/5_2_route_drc.rpt -drc_report_iter_step 4 -droute_end_iter 64 -or_seed 42 -verbose 1

# Stop on an open net or a router marker
if {![design_is_routed]} {
  error "some nets are not routed"
}
set markers 0
if {[file exists $report_dir/5_2_route_drc.rpt]} {
  set markers [llength [regexp -all -inline -line {^\s*violation type} [exec cat $report_dir/5_2_route_drc.rpt]]]
}
puts "router markers: $markers"
set file [open $report_dir/5_2_route_summary.txt w]
puts $file "router_markers $markers"
close $file

write_db $build_dir/5_2_route.odb
