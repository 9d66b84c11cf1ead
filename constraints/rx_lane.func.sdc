# Lane partition, functional mode

# Core clock
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Lane clock
create_clock -name rx_clk -period 1000 [get_ports rx_clk]
set_clock_uncertainty -setup 30 [get_clocks rx_clk]
set_clock_uncertainty -hold 10 [get_clocks rx_clk]

# Propagate once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold the test controls
# Functional mode has scan_mode and scan_en low, so the clock muxes pass
# core_clk and rx_clk and every scan cell takes its D input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# PIPE
# The PHY launches on the rx_clk edge at the pin, so these delays count from
# the port and not from the mean arrival.
set pipe_ports [get_ports {pipe_rx_data[*] pipe_rx_valid}]
set_input_delay -clock rx_clk -max 400 $pipe_ports
set_input_delay -clock rx_clk -min 0 $pipe_ports

# Core side
# A path across the lane's east edge is one core_clk cycle from a register at
# one level to a register at the other. The top takes 600 ps of it, since its
# side holds the longer wires and the skew between the levels.
set core_arrival [at_mean_arrival core_clk]
set core_inputs [get_ports {core_rst_n deskew_pop deskew_flush}]
set core_outputs [get_ports -filter "direction == output" {deskew_* stat_*}]
set_input_delay {*}$core_arrival -max 600 $core_inputs
set_input_delay {*}$core_arrival -min 0 $core_inputs
set_output_delay {*}$core_arrival -max 600 $core_outputs
set_output_delay {*}$core_arrival -min 0 $core_outputs

# Configuration
# The configuration bits also cross into rx_clk under the 800 ps crossing
# bound, which counts the clock arrival at the reference register too. The
# top therefore delivers them within 300 ps of the mean arrival.
set config_inputs [get_ports {cfg_lane[*] cfg_prbs_en}]
set_input_delay {*}$core_arrival -max 300 $config_inputs
set_input_delay {*}$core_arrival -min 0 $config_inputs

# Scan ports
# scan_in and scan_out carry nothing while scan_mode is low, so in this mode
# they are bounded like asynchronous pins and have no budget.
set_max_delay 800 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay 800 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# Lane reset
# rx_rst_n is asynchronous and meets the rx reset synchronizer first, so it
# gets the crossing bound and no hold check.
set_max_delay 800 -ignore_clock_latency -from [get_ports rx_rst_n]
set_false_path -hold -from [get_ports rx_rst_n]

# Gray pointers
# Each pointer moves by one bit at a time and every bit meets a two-flop
# synchronizer, so only the data path is bounded, to keep the bits' skew
# inside one cycle of the reading clock.
set write_gray_sync [get_pins {u_elastic_buffer.pointer_sync[*].u_write_gray_sync.stage[0]_sync_reg/D}]
set_max_delay 800 -ignore_clock_latency -from [get_clocks rx_clk] -to $write_gray_sync
set_false_path -hold -from [get_clocks rx_clk] -to $write_gray_sync
set read_gray_sync [get_pins {u_elastic_buffer.pointer_sync[*].u_read_gray_sync.stage[0]_sync_reg/D}]
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to $read_gray_sync
set_false_path -hold -from [get_clocks core_clk] -to $read_gray_sync

# Elastic buffer rows
# core_clk reads a row only after the synchronized write pointer shows it
# written, and the row stays unchanged until the read pointer has passed it.
set buffer_rows [get_cells {u_elastic_buffer.storage[*].stored[*]_reg}]
set_max_delay 800 -ignore_clock_latency -from $buffer_rows -to [get_clocks core_clk]
set_false_path -hold -from $buffer_rows -to [get_clocks core_clk]

# Reset handshake
# The request and zero flags of each side are levels that a two-flop
# synchronizer samples.
set handshake_into_core [get_pins {u_elastic_buffer.u_write_request_sync.stage[0]_sync_reg/D u_elastic_buffer.u_write_zero_sync.stage[0]_sync_reg/D}]
set_max_delay 800 -ignore_clock_latency -from [get_clocks rx_clk] -to $handshake_into_core
set_false_path -hold -from [get_clocks rx_clk] -to $handshake_into_core
set handshake_into_rx [get_pins {u_elastic_buffer.u_read_request_sync.stage[0]_sync_reg/D u_elastic_buffer.u_read_zero_sync.stage[0]_sync_reg/D}]
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to $handshake_into_rx
set_false_path -hold -from [get_clocks core_clk] -to $handshake_into_rx

# Status into core_clk
# Block lock and the PRBS count request are levels that a two-flop
# synchronizer samples.
set status_sync [get_pins {u_status.u_lock_sync.stage[0]_sync_reg/D u_status.u_request_sync.stage[0]_sync_reg/D}]
set_max_delay 800 -ignore_clock_latency -from [get_clocks rx_clk] -to $status_sync
set_false_path -hold -from [get_clocks rx_clk] -to $status_sync

# PRBS count into core_clk
# The count is held from its request toggle until the acknowledgement comes
# back, and core_clk takes it only after the synchronized request.
set prbs_count [get_cells {u_prbs.transfer_count[*]_reg}]
set_max_delay 800 -ignore_clock_latency -from $prbs_count -to [get_clocks core_clk]
set_false_path -hold -from $prbs_count -to [get_clocks core_clk]

# Acknowledge and configuration into rx_clk
# The PRBS acknowledgement and the quasi-static configuration bits are levels
# that a two-flop synchronizer samples.
set config_sync [get_pins {u_prbs.u_ack_sync.stage[0]_sync_reg/D u_prbs.u_enable_sync.stage[0]_sync_reg/D u_descrambler.lane_sync[*].u_sync.stage[0]_sync_reg/D}]
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to $config_sync
set_false_path -hold -from [get_clocks core_clk] -to $config_sync
