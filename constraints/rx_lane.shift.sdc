# Lane partition, scan shift

# Scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Propagate once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold the test controls
# Shift mode has scan_mode and scan_en high, so scan_clk reaches every
# flip-flop through the clock muxes and every scan cell takes SI.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# Scan data
set scan_arrival [at_mean_arrival scan_clk]
set_input_delay {*}$scan_arrival -max 3000 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_arrival -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_arrival -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_arrival -min 0 [get_ports {scan_out[*]}]

# Functional ports
# The tester holds the functional inputs steady while it shifts and reads
# no functional output, so they get the scan budget too.
set tester_inputs [get_ports {pipe_rx_data[*] pipe_rx_valid core_rst_n deskew_pop deskew_flush}]
set tester_outputs [get_ports -filter "direction == output" {deskew_* stat_*}]
set_input_delay {*}$scan_arrival -max 3000 $tester_inputs
set_input_delay {*}$scan_arrival -min 0 $tester_inputs
set_output_delay {*}$scan_arrival -max 3000 $tester_outputs
set_output_delay {*}$scan_arrival -min 0 $tester_outputs

# Inputs into synchronizers
# rx_rst_n and the configuration inputs meet synchronizers (in this mode
# scan_mode takes rx_rst_n past its own to the D pins of scan cells, which
# take SI while scan_en is 1). They are asynchronous here as in the
# functional mode: no input delay, the crossing bound of 800 ps, and no hold
# check, since nothing that the shift captures depends on them.
set synchronized_inputs [get_ports {rx_rst_n cfg_*}]
set_max_delay 800 -ignore_clock_latency -from $synchronized_inputs
set_false_path -hold -from $synchronized_inputs

# Synchronizer inputs from registers
# Synchronizer stages are not scanned and take nothing that the shift needs,
# while in this mode both clock trees run on scan_clk with their own
# insertion. Their inputs from registers keep the functional crossing bound
# and no hold check.
set sync_inputs [get_pins {*stage[0]_sync_reg/D}]
set_max_delay 800 -ignore_clock_latency -from [all_registers] -to $sync_inputs
set_false_path -hold -from [all_registers] -to $sync_inputs
