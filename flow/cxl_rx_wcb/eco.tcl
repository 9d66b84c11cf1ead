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

# Give the AHB and scan outputs the shift mode's hold reference
# Shift mode times the hold of every output from the mean scan_clk arrival,
# which the core_clk tree sets. The functional constraints time the AHB
# outputs from the hclk mean, 0.2 to 0.3 ns earlier, and give scan_out no hold
# check, so the repair below did not see these shift misses. The outputs get
# a second minimum delay, 60 ps after the core_clk mean, because scan_clk
# reaches the clock muxes later than core_clk: the shift mean lay 25 ps after
# the functional core_clk mean at FF and 51 ps after it at SS. scan_out also
# gets a zero maximum delay on that clock, since the minimum delay alone
# removes the 800 ps bound on its setup side.
set shift_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp scan_out[*]}]
set reference [at_mean_arrival core_clk]
unset_path_exceptions -hold -to [get_ports {scan_out[*]}]
set_output_delay {*}$reference -min -add_delay -60 $shift_outputs
set_output_delay {*}$reference -max -add_delay 0 [get_ports {scan_out[*]}]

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
