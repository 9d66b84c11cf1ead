# Lane ECO on the routed database

# Repair setup on the extracted wires by sizing and threshold swaps only
if {[sta::worst_slack_cmd max] < 0} {
  global_route -start_incremental -allow_congestion
  repair_timing -setup -setup_margin 0 -skip_buffering -skip_gate_cloning
  limit_slvt 0.25 20
  incr edits
}

# Repair the hold misses that extraction shows, at both corners
# The scan enable is freed so the shift paths are repaired too.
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

# Take every signal wire off, so the detailed router routes the whole lane again
# An incremental route after the hold buffers stopped on a port net that it
# found broken (checkConnectivity), and the whole lane routes in about
# 11 minutes from its global routes.
if {$edits > 0} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
