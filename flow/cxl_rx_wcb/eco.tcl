# Top ECO on the routed database

# Repair setup on the extracted wires by sizing and threshold swaps only
# New buffers would move other cells, and sizing keeps the change to the
# touched nets, which the stage routes again.
if {[sta::worst_slack_cmd max] < 0} {
  global_route -start_incremental -allow_congestion
  repair_timing -setup -setup_margin 0 -skip_buffering -skip_gate_cloning
  limit_slvt 0.25 20
  incr edits
}

# Repair the hold misses at both corners, with the scan enable free
if {[sta::worst_slack_cmd min] < 0} {
  if {$edits == 0} {
    global_route -start_incremental -allow_congestion
  }
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin 5
  set_case_analysis 0 [get_ports scan_en]
  incr edits
}
if {$edits > 0} {
  detailed_placement
}
