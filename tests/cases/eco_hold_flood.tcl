# ECO edits that load the routed lane with hold buffers
# Sourced by the ECO stage through ECO_EXTRA_TCL, after the lane's own edits.
# With the top's ECO settings (every net's global route and every unchanged
# net's detailed wires kept), the 2,500 or so buffers that a 20 ps hold
# margin adds next to the lane's flops make the ECO's detailed route meet
# pins without access point (DRT-1231) on flops that it did not change, as
# the top's ECO of a51bbbf did.
set keep_global_routes 1
set keep_clock_routes 1
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 20 -max_buffer_percent 40
set_case_analysis 0 [get_ports scan_en]
detailed_placement
incr edits
