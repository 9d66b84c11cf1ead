# Detailed-route passes of one chunk
source flow/lib/platform.tcl

# Read the global routes or the last chunk's wires
read_db $::env(ROUTE_FROM)

# Route with a fixed seed, writing the markers every fourth pass
# The router counts its passes from 0, so the last one is one less than their number.
detailed_route -output_drc $report_dir/5_2_route_drc.rpt -drc_report_iter_step 4 \
  -droute_end_iter [expr {$::env(ROUTE_PASSES) - 1}] -or_seed 42 -verbose 1

# Report open nets and router markers to the stage
set markers 0
if {[file exists $report_dir/5_2_route_drc.rpt]} {
  set markers [llength [regexp -all -inline -line {^\s*violation type} [exec cat $report_dir/5_2_route_drc.rpt]]]
}
set file [open $::env(ROUTE_STATUS) w]
puts $file "routed [design_is_routed] markers $markers"
close $file
write_db $::env(ROUTE_TO)
