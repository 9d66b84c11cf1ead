// Lane scan shift bench
`timescale 1ns / 1ps

module rx_lane_scan_shift_tb;

  // Shift clock only
  // The functional clocks stay low, so every chain must run on scan_clk
  // through the clock muxes.
  logic rx_clk = 1'b0;
  logic core_clk = 1'b0;
  logic scan_clk = 1'b0;

  always #5 scan_clk = ~scan_clk;

  // Ports
  logic        rx_rst_n;
  logic        core_rst_n;
  logic [31:0] deskew_data;
  logic [5:0]  deskew_level;
  logic        deskew_pushed_data;
  logic        deskew_pushed_sds;
  logic [15:0] stat_prbs_errors;
  logic        deskew_valid;
  logic        deskew_os;
  logic        deskew_os_start;
  logic        deskew_skp_end;
  logic        deskew_sds;
  logic        stat_lock;
  logic        stat_rx_reset;
  logic [1:0]  scan_in;
  logic [1:0]  scan_out;

  rx_lane dut (
    .rx_clk             (rx_clk),
    .rx_rst_n           (rx_rst_n),
    .pipe_rx_data       (32'd0),
    .pipe_rx_valid      (1'b0),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .deskew_pop         (1'b0),
    .deskew_flush       (1'b0),
    .deskew_valid       (deskew_valid),
    .deskew_data        (deskew_data),
    .deskew_os          (deskew_os),
    .deskew_os_start    (deskew_os_start),
    .deskew_skp_end     (deskew_skp_end),
    .deskew_sds         (deskew_sds),
    .deskew_level       (deskew_level),
    .deskew_pushed_data (deskew_pushed_data),
    .deskew_pushed_sds  (deskew_pushed_sds),
    .cfg_lane           (3'd0),
    .cfg_prbs_en        (1'b0),
    .stat_lock          (stat_lock),
    .stat_rx_reset      (stat_rx_reset),
    .stat_prbs_errors   (stat_prbs_errors),
    .scan_clk           (scan_clk),
    .scan_en            (1'b1),
    .scan_mode          (1'b1),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // Shift the pattern and record both ends
  int    cycles = 0;
  string dump_path = "";
  int    dump;
  logic [31:0] pattern = 32'h1d2c_3b4a;
  logic [1:0]  sampled;

  initial begin
    $timeformat(-9, 0, " ns", 0);
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("dump=%s", dump_path)) begin
      $display("usage: +cycles=N +dump=FILE");
      $finish;
    end
    dump = $fopen(dump_path, "w");

    // Reset, then hold the resets inactive
    rx_rst_n = 1'b0;
    core_rst_n = 1'b0;
    scan_in = '0;
    repeat (3) @(negedge scan_clk);
    rx_rst_n = 1'b1;
    core_rst_n = 1'b1;
    $display("%0t: resets released, shifting %0d cycles", $realtime, cycles);

    // Sample scan_out, then apply the next pattern bits, once a cycle
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge scan_clk);
      sampled = scan_out;
      pattern = pattern ^ (pattern << 13);
      pattern = pattern ^ (pattern >> 17);
      pattern = pattern ^ (pattern << 5);
      scan_in = pattern[1:0];
      $fdisplay(dump, "%0d %b %b", cycle, scan_in, sampled);
      if (cycle % 500 == 0) begin
        $display("%0t: cycle %0d", $realtime, cycle);
        $fflush();
      end
    end
    $fclose(dump);
    $display("%0t: shift done", $realtime);
    $finish;
  end

endmodule
