`verilator_config
// Waive inputs that the function does not need
// hburst and hprot carry nothing that a register slave uses
lint_off -rule UNUSEDSIGNAL -file "*rtl/cxl_rx_wcb.sv" -match "*ahb_hburst*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/cxl_rx_wcb.sv" -match "*ahb_hprot*"
// only the 4 KiB register window, NONSEQ against SEQ and the low half of write data matter
lint_off -rule UNUSEDSIGNAL -file "*rtl/ahb/ahb_slave.sv" -match "*ahb_haddr*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/ahb/ahb_slave.sv" -match "*ahb_htrans*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/ahb/ahb_slave.sv" -match "*ahb_hwdata*"

// Waive scan inputs until scan insertion connects them
lint_off -rule UNUSEDSIGNAL -file "*rtl/cxl_rx_wcb.sv" -match "*scan_in*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/rx_lane.sv" -match "*scan_in*"

// Waive the synchronized core reset used by reset synchronizers too
// It feeds the asynchronous stage of the hclk and lane reset handshakes, and every other flop synchronously.
lint_off -rule SYNCASYNCNET -file "*rtl/cxl_rx_wcb.sv" -match "*core_rst_sync_n*"
lint_off -rule SYNCASYNCNET -file "*rtl/ahb/ahb_bridge.sv" -match "*core_rst_n*"

// Waive the lane FIFO tail marks of lanes 1 to 7
// Only lane 0's are used, for the flit framing.
lint_off -rule PINCONNECTEMPTY -file "*rtl/cxl_rx_wcb.sv" -match "*deskew_pushed_*"
