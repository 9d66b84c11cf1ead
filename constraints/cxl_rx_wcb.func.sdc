# Top level, functional mode

# Core clock
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Lane clocks
foreach lane {0 1 2 3 4 5 6 7} {
  create_clock -name rx_clk_$lane -period 1000 [get_ports "rx_clk\[$lane\]"]
  set_clock_uncertainty -setup 30 [get_clocks rx_clk_$lane]
  set_clock_uncertainty -hold 10 [get_clocks rx_clk_$lane]
}

# AHB clock
create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# Propagate once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold the test controls
# Functional mode has scan_mode and scan_en low, so the clock muxes pass
# core_clk and hclk and every scan cell takes its D input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs
# Their views are typical only, so they carry twice the derate of the cells,
# on their checks as well.
set sram_cells [get_lib_cells {*/fakeram7_256x256 */fakeregfile_64x64 */fakeregfile_32x46}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# Port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# PIPE
# The PHY launches on the rx_clk edge at the pin, so these delays count from
# the port and not from the mean arrival.
foreach lane {0 1 2 3 4 5 6 7} {
  set pipe_ports [get_ports "pipe_rx_valid\[$lane\]"]
  for {set bit [expr {32 * $lane}]} {$bit < 32 * $lane + 32} {incr bit} {
    lappend pipe_ports [get_ports "pipe_rx_data\[$bit\]"]
  }
  set_input_delay -clock rx_clk_$lane -max 400 $pipe_ports
  set_input_delay -clock rx_clk_$lane -min 0 $pipe_ports
}

# East edge
set core_arrival [at_mean_arrival core_clk]
set east_inputs [get_ports -filter "direction == input" {fill_* evict_* req_*}]
set east_outputs [get_ports -filter "direction == output" {fill_* evict_* req_*}]
set_input_delay {*}$core_arrival -max 550 $east_inputs
set_input_delay {*}$core_arrival -min 0 $east_inputs
set_output_delay {*}$core_arrival -max 550 $east_outputs
set_output_delay {*}$core_arrival -min 0 $east_outputs

# Link transmitter
set link_inputs [get_ports -filter "direction == input" link_*]
set link_outputs [get_ports -filter "direction == output" link_*]
set_input_delay {*}$core_arrival -max 550 $link_inputs
set_input_delay {*}$core_arrival -min 0 $link_inputs
set_output_delay {*}$core_arrival -max 550 $link_outputs
set_output_delay {*}$core_arrival -min 0 $link_outputs

# AHB-Lite
set hclk_arrival [at_mean_arrival hclk]
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$hclk_arrival -max 2000 $ahb_inputs
set_input_delay {*}$hclk_arrival -min 0 $ahb_inputs
set_output_delay {*}$hclk_arrival -max 2200 $ahb_outputs
set_output_delay {*}$hclk_arrival -min 0 $ahb_outputs

# Scan ports
# scan_in and scan_out carry nothing while scan_mode is low, so in this mode
# they are bounded like asynchronous pins and have no budget.
set_max_delay 800 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay 800 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# Reset inputs
# Every reset input is asynchronous and meets a reset synchronizer first, so
# it gets the crossing bound and no hold check.
set reset_ports [get_ports {core_rst_n hrst_n rx_rst_n[*]}]
set_max_delay 800 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# PRBS enables into the lanes
# The only core_clk paths that end on rx_clk at this level run into the
# lanes' cfg_prbs_en pins, where each lane takes the enable through its own
# synchronizer. So they are bounded and their hold check cut.
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks {rx_clk_*}]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {rx_clk_*}]

# AHB levels into core_clk
# The request and the hclk view of core reset are levels that a two-flop
# synchronizer samples, so only their data path is bounded.
set levels_into_core [get_pins {u_ahb_bridge.u_request_sync.stage[0]_sync_reg/D u_ahb_bridge.u_reset_echo_sync.stage[0]_sync_reg/D}]
set_max_delay 800 -ignore_clock_latency -from [get_clocks hclk] -to $levels_into_core
set_false_path -hold -from [get_clocks hclk] -to $levels_into_core

# AHB acknowledge into hclk
# The acknowledgement is a level that a two-flop synchronizer samples.
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {u_ahb_bridge.u_acknowledge_sync.stage[0]_sync_reg/D}]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_ahb_bridge.u_acknowledge_sync.stage[0]_sync_reg/D}]

# AHB request fields into core_clk
# The fields are held from the request's rise until its acknowledgement, and
# core_clk takes them only after the synchronized request.
set request_fields [get_cells {u_ahb_bridge.request_write_reg u_ahb_bridge.request_address[*]_reg u_ahb_bridge.request_data[*]_reg}]
set_max_delay 800 -ignore_clock_latency -from $request_fields -to [get_clocks core_clk]
set_false_path -hold -from $request_fields -to [get_clocks core_clk]

# Register read data into hclk
# The read data is held while the acknowledgement is high, and hclk takes it
# only after the synchronized acknowledgement.
set read_fields [get_cells {u_ahb_bridge.read_data[*]_reg}]
set_max_delay 800 -ignore_clock_latency -from $read_fields -to [get_clocks hclk]
set_false_path -hold -from $read_fields -to [get_clocks hclk]

# Core reset into hclk
# The synchronized core reset asserts the hclk reset synchronizer at once, so
# only the assertion's data path is bounded.
set core_reset_hclk [get_pins {u_ahb_bridge.u_core_reset_sync.async_stage[*]_sync_reg/RESETN}]
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to $core_reset_hclk
set_false_path -hold -from [get_clocks core_clk] -to $core_reset_hclk
