# Lane ECO on the routed database

# Repair setup on the extracted wires by sizing and threshold swaps only
# A margin of 10 ps, to cover sign-off's extraction reading about 5 ps worse
# than the flow's, stopped the repair on a net whose global route reached 2
# of its 57 pins (RSZ-0074), so the sizing keeps no margin.
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -setup_margin 0 -skip_buffering -skip_gate_cloning
  limit_slvt 0.25 20
  incr edits
}

# Give each scan input the tester's minimum delay against the earlier tree
# Shift mode times scan_in from the mean arrival over every scan_clk sink
# with no minimum delay, and the functional constraints bound the scan inputs
# like asynchronous pins with no hold check, so their hold is repaired here.
# The mean over both trees lies between the two trees' own means: taken at
# the rx_clk mean, scan_in[0] missed sign-off's shift hold by 5.5 ps at FF,
# measured from a core_clk register 20 ps ahead of it.
set reference_clock core_clk
foreach clock {core_clk rx_clk} {
  lassign [::clock_arrival::measure $clock] clock_name pins means
  set mean($clock) [dict get $means SS]
}
if {$mean(rx_clk) < $mean(core_clk)} {
  set reference_clock rx_clk
}
puts [format "eco: scan inputs timed from the %s mean, %.1f ps (core_clk %.1f, rx_clk %.1f)" $reference_clock \
  [expr {$mean($reference_clock) * 1e12}] [expr {$mean(core_clk) * 1e12}] [expr {$mean(rx_clk) * 1e12}]]
# Shift mode also reaches the rx_clk tree from the scan_clk port on the east
# edge, a wire that functional timing does not see: with the rx_clk
# multiplexer at its pin on the west, scan_in[0] missed shift hold by 7.0 ps
# at FF against this reference, and with 20 ps more the lane built at
# e5c96f2 still missed it by 3.1 ps in the project's flat timing, so the
# scan inputs keep 30 ps more.
foreach port {scan_in[0] scan_in[1]} {
  unset_path_exceptions -hold -from [get_ports $port]
  set_input_delay {*}[at_mean_arrival $reference_clock] -min -30 [get_ports $port]
}

# Repair the hold misses that extraction shows, at both corners
# The scan enable is freed so the shift paths are repaired too.
if {[sta::worst_slack_cmd min] < 0} {
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin 5
  set_case_analysis 0 [get_ports scan_en]
  incr edits
}
if {$edits > 0} {
  detailed_placement
}
