# Lane ECO on the routed database

# Repair the hold misses that extraction shows, at both corners
# The scan enable is freed so the shift paths are repaired too.
if {[sta::worst_slack_cmd min] < 0} {
  global_route -start_incremental -allow_congestion
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin 5
  set_case_analysis 0 [get_ports scan_en]
  detailed_placement
  incr edits
}
