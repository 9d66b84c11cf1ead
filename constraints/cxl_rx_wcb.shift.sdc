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

# Hold the top resets inactive
# The tester releases core_rst_n and hrst_n before the first shift cycle and
# holds them high until the last, as the scan shift bench does. With
# scan_mode high each reset synchronizer passes its pin straight through, so
# a held pin keeps every synchronous reset of its domain inactive, and no
# path from it switches in this mode.
set_case_analysis 1 [get_ports {core_rst_n hrst_n}]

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
# left out here, since they are held above or bounded below.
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

# Lane resets
# rx_rst_n passes straight to the lanes, where scan_mode takes it past the
# lane's reset synchronizer to D pins that the shift does not select. The
# lanes' own shift constraints treat it as asynchronous, so the top gives it
# the same crossing bound of 800 ps and no hold check.
set lane_resets [get_ports {rx_rst_n[*]}]
set_max_delay 800 -ignore_clock_latency -from $lane_resets
set_false_path -hold -from $lane_resets

# Synchronizer inputs from registers
# Synchronizer stages are not scanned and take nothing that the shift needs,
# while in this mode every clock tree runs on scan_clk with its own insertion.
# Their inputs from registers keep the functional crossing bound and no hold
# check.
set sync_inputs [get_pins {*stage[0]_sync_reg/D}]
set_max_delay 800 -ignore_clock_latency -from [all_registers] -to $sync_inputs
set_false_path -hold -from [all_registers] -to $sync_inputs

# AHB request fields into core_clk
# The functional mode treats this hclk to core_clk crossing as asynchronous,
# because the fields are held from the request's rise until its
# acknowledgement and core_clk takes them only after the synchronized
# request. Here both trees run on scan_clk with their own insertion, and the
# capturing scan cells take SI, so the crossing keeps its functional bound
# and no hold check. The chains stay timed, since only the D pins are named.
set request_fields [get_cells {u_ahb_bridge.request_write_reg u_ahb_bridge.request_address[*]_reg u_ahb_bridge.request_data[*]_reg}]
set access_inputs [get_pins {u_ahb_bridge.access_write_reg/D u_ahb_bridge.access_address[*]_reg/D u_ahb_bridge.access_write_data[*]_reg/D}]
set_max_delay 800 -ignore_clock_latency -from $request_fields -to $access_inputs
set_false_path -hold -from $request_fields -to $access_inputs
