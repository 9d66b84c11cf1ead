# Top level, scan shift

# Scan clock
# Each lane's own mux takes scan_clk in this mode, but its timing view, written
# in func, clocks the rx_clk chain from the rx_clk pin. The tester therefore
# drives rx_clk with the shift clock too, and the top times those chains
# through the views.
create_clock -name scan_clk -period 10000 [get_ports {scan_clk rx_clk[*]}]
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

# Scan data
set scan_arrival [at_mean_arrival scan_clk]
set_input_delay {*}$scan_arrival -max 3000 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_arrival -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_arrival -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_arrival -min 0 [get_ports {scan_out[*]}]

# Functional ports
# The tester holds the functional inputs steady while it shifts and reads
# no functional output, so they get the scan budget too. The resets are
# left out here and bounded below.
set tester_inputs {}
foreach port [all_inputs] {
  if {![regexp {^(scan_|core_clk$|hclk$|rx_clk\[|core_rst_n$|hrst_n$|rx_rst_n\[)} [get_name $port]]} {
    lappend tester_inputs $port
  }
}
set tester_outputs [get_ports -filter "direction == output" {fill_* evict_* req_* link_* ahb_*}]
set_input_delay {*}$scan_arrival -max 3000 $tester_inputs
set_input_delay {*}$scan_arrival -min 0 $tester_inputs
set_output_delay {*}$scan_arrival -max 3000 $tester_outputs
set_output_delay {*}$scan_arrival -min 0 $tester_outputs

# Reset inputs
# Every reset input meets a reset synchronizer (in this mode scan_mode takes
# it past the synchronizer to the D pins of scan cells, which take SI while
# scan_en is 1). The resets are asynchronous here as in the functional mode:
# no input delay, the crossing bound of 800 ps, and no hold check, since
# nothing that the shift captures depends on them.
set reset_ports [get_ports {core_rst_n hrst_n rx_rst_n[*]}]
set_max_delay 800 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Synchronizer inputs from registers
# Synchronizer stages are not scanned and take nothing that the shift needs,
# while in this mode every clock tree runs on scan_clk with its own insertion.
# Their inputs from registers keep the functional crossing bound and no hold
# check, and so does the core reset's assertion into the hclk reset
# synchronizer.
set sync_inputs [get_pins {*stage[0]_sync_reg/D}]
set_max_delay 800 -ignore_clock_latency -from [all_registers] -to $sync_inputs
set_false_path -hold -from [all_registers] -to $sync_inputs
set core_reset_hclk [get_pins {u_ahb_bridge.u_core_reset_sync.async_stage[*]_sync_reg/RESETN}]
set_max_delay 800 -ignore_clock_latency -to $core_reset_hclk
set_false_path -hold -to $core_reset_hclk
