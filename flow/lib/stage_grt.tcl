# Global routing stage
source flow/lib/platform.tcl
source flow/lib/corners.tcl
source flow/lib/report.tcl
source flow/lib/vt.tcl

# Read the trees with both sign-off corners
load_corners {SS FF}
read_db $build_dir/4_cts.odb
load_parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_dont_use $dont_use_cells

# Leave a quarter of each layer's tracks to the detailed router
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
set_routing_layers -signal $min_layer-$max_layer

# Route, stopping on overflow
pin_access
global_route -congestion_iterations 50 -congestion_report_file $report_dir/5_1_congestion.rpt
estimate_parasitics -global_routing
report_stage 5_1_grt_before_repair

# Repair on the routed wires, then route the changed nets again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
set hold_margin 5
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 50
set_case_analysis 0 [get_ports scan_en]
limit_slvt 0.25 20
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_repair.rpt
check_placement -verbose
global_connect

# Report and save
estimate_parasitics -global_routing
report_stage 5_1_grt
report_hold 5_1_grt
report_clock_trees 5_1_grt
write_db $build_dir/5_1_grt.odb
