# Top ECO on the routed database

# Repair slew and capacitance on the extracted wires, with a margin
# Long nets that the global router took round congested cells came out with
# slews of up to 1 ns, which placement estimates did not show. The margin
# covers sign-off's own extraction, which read six lane pins up to 6 ps over
# a limit that the flow had met exactly.
repair_design -slew_margin 10 -cap_margin 10
incr edits

# Repair setup by sizing and threshold swaps only
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -setup_margin 0 -skip_buffering -skip_gate_cloning
  limit_slvt 0.25 20
  incr edits
}

# Repair the hold misses at both corners, with the scan enable free
if {[sta::worst_slack_cmd min] < 0} {
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin 5
  set_case_analysis 0 [get_ports scan_en]
  incr edits
}
if {$edits > 0} {
  detailed_placement
}
