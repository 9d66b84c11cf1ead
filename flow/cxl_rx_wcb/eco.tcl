# Top ECO on the routed database

# Route every net globally again after the edits
# The incremental global route took the changed nets round the cells that
# the others fill: on the top of a2a7815 a new buffer's net to two loads
# 80 um away spread its guides 43 um beyond their row, and the top went from
# -16.8 ps after its sizing to -159.9 ps, with slews of up to 1.33 ns.
set eco_full_global_route 1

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

# scan_out[31] ends the hclk chain on an AHB request field register, whose
# paths to core_clk have no hold check (AHB request fields into core_clk), so
# the delay above left it untimed, and sign-off of the top built from e5c96f2
# read a shift hold miss of 0.201 ns at SS there: the hclk tree reaches that
# register about 0.29 ns before the core_clk mean. It gets the same
# requirement from the hclk mean, moved by the larger of the two corners'
# gaps between the means.
set gap 0.0
foreach corner {SS FF} {
  set gap [expr {max($gap, [mean_clock_arrival core_clk $corner] - [mean_clock_arrival hclk $corner])}]
}
puts [format "eco: scan_out\[31\] held %.1f ps after the hclk mean" [expr {60.0 + $gap}]]
set_output_delay {*}[at_mean_arrival hclk] -min -add_delay [expr {-60.0 - $gap}] [get_ports {scan_out[31]}]

# Give the core_clk chains' scan inputs a hold requirement from the core_clk mean
# The functional constraints bound scan_in like asynchronous pins with no
# hold check, and sign-off of the top built from e5c96f2 read a shift hold
# miss of 52 ps at scan_in[17]. Shift mode times scan_in from the mean over
# every scan_clk sink, which lay 25 ps (FF) to 51 ps (SS) after the core_clk
# mean; 10 ps more covers the wire from the scan_clk port. The lanes' scan
# inputs, scan_in[0] to [15], are repaired inside the lanes, and the hclk
# chain's first register is clocked before either mean.
set core_scan_inputs [get_ports {scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21]
  scan_in[22] scan_in[23] scan_in[24] scan_in[25] scan_in[26] scan_in[27] scan_in[28] scan_in[29] scan_in[30]}]
unset_path_exceptions -hold -from $core_scan_inputs
set_input_delay {*}$reference -min -10 $core_scan_inputs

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
