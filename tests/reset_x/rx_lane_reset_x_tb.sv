// Lane reset four-state bench
`timescale 1ns / 1ps

module rx_lane_reset_x_tb;

  // Clocks
  logic rx_clk = 1'b0;
  logic core_clk = 1'b0;
  logic scan_clk = 1'b0;

  always #0.5006 rx_clk = ~rx_clk;
  always #0.5 core_clk = ~core_clk;

  // Ports
  logic        rx_rst_n;
  logic        core_rst_n;
  logic [31:0] pipe_rx_data;
  logic        pipe_rx_valid;
  logic        deskew_pop;
  logic        deskew_flush;
  logic        deskew_valid;
  logic [31:0] deskew_data;
  logic        deskew_os;
  logic        deskew_os_start;
  logic        deskew_skp_end;
  logic        deskew_sds;
  logic [5:0]  deskew_level;
  logic        deskew_pushed_data;
  logic        deskew_pushed_sds;
  logic [2:0]  cfg_lane;
  logic        cfg_prbs_en;
  logic        stat_lock;
  logic        stat_rx_reset;
  logic [15:0] stat_prbs_errors;
  logic        scan_en;
  logic        scan_mode;
  logic [1:0]  scan_in;
  logic [1:0]  scan_out;

  rx_lane dut (
    .rx_clk             (rx_clk),
    .rx_rst_n           (rx_rst_n),
    .pipe_rx_data       (pipe_rx_data),
    .pipe_rx_valid      (pipe_rx_valid),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .deskew_pop         (deskew_pop),
    .deskew_flush       (deskew_flush),
    .deskew_valid       (deskew_valid),
    .deskew_data        (deskew_data),
    .deskew_os          (deskew_os),
    .deskew_os_start    (deskew_os_start),
    .deskew_skp_end     (deskew_skp_end),
    .deskew_sds         (deskew_sds),
    .deskew_level       (deskew_level),
    .deskew_pushed_data (deskew_pushed_data),
    .deskew_pushed_sds  (deskew_pushed_sds),
    .cfg_lane           (cfg_lane),
    .cfg_prbs_en        (cfg_prbs_en),
    .stat_lock          (stat_lock),
    .stat_rx_reset      (stat_rx_reset),
    .stat_prbs_errors   (stat_prbs_errors),
    .scan_clk           (scan_clk),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // Resets, of which the bad case never asserts one
  string never_assert = "";
  bit    rx_reset_used = 1'b1;
  bit    core_reset_used = 1'b1;
  logic  rx_reset_level;
  logic  core_reset_level;

  assign rx_rst_n = rx_reset_level | !rx_reset_used;
  assign core_rst_n = core_reset_level | !core_reset_used;

  // Sample the control outputs in the middle of each core cycle
  // The marks qualify a word, so they count only while deskew_valid is high,
  // and deskew_data is payload.
  bit checking = 1'b0;
  int samples = 0;
  int unknown = 0;

  task automatic check_known(input string name, input logic [255:0] value);
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 20) begin
        $display("%0t: %s is unknown (%b)", $realtime, name, value[15:0]);
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      samples++;
      check_known("deskew_valid", deskew_valid);
      if (deskew_valid !== 1'b0) begin
        check_known("deskew_os", deskew_os);
        check_known("deskew_os_start", deskew_os_start);
        check_known("deskew_skp_end", deskew_skp_end);
        check_known("deskew_sds", deskew_sds);
      end
      check_known("deskew_level", deskew_level);
      check_known("deskew_pushed_data", deskew_pushed_data);
      check_known("deskew_pushed_sds", deskew_pushed_sds);
      check_known("stat_lock", stat_lock);
      check_known("stat_rx_reset", stat_rx_reset);
      check_known("stat_prbs_errors", stat_prbs_errors);
    end
  end

  // Pulse one reset alone
  task automatic pulse_reset(input string name);
    $display("%0t: %s asserted alone", $realtime, name);
    if (name == "rx_rst_n") begin
      rx_reset_level = 1'b0;
    end else begin
      core_reset_level = 1'b0;
    end
    #30;
    rx_reset_level = 1'b1;
    core_reset_level = 1'b1;
    #100;
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("never_assert=%s", never_assert));
    if (never_assert == "rx_rst_n") begin
      rx_reset_used = 1'b0;
    end else if (never_assert == "core_rst_n") begin
      core_reset_used = 1'b0;
    end else if (never_assert != "") begin
      $display("unknown reset %s", never_assert);
      $display("RESET X FAIL");
      $finish;
    end
    if (never_assert != "") begin
      $display("bad case: %s is never asserted", never_assert);
    end

    // Hold valid inputs low and drive ignored data unknown
    pipe_rx_valid = 1'b0;
    pipe_rx_data = 'x;
    deskew_pop = 1'b0;
    deskew_flush = 1'b0;
    cfg_lane = 3'd5;
    cfg_prbs_en = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 'x;

    // Apply both resets and release them one by one
    rx_reset_level = 1'b0;
    core_reset_level = 1'b0;
    $display("%0t: rx_rst_n and core_rst_n asserted", $realtime);
    #20.3;
    rx_reset_level = 1'b1;
    $display("%0t: rx_rst_n released", $realtime);
    #20.4;
    core_reset_level = 1'b1;
    $display("%0t: core_rst_n released", $realtime);

    // Check from the fifth edge after the last release
    #6;
    checking = 1'b1;
    $display("%0t: checking 7 control outputs, and 4 marks while deskew_valid is high, each core cycle", $realtime);
    #300;

    // Apply each reset alone while checking
    pulse_reset("rx_rst_n");
    pulse_reset("core_rst_n");

    $display("checked %0d cycles, %0d unknown control outputs seen", samples, unknown);
    if (samples > 0 && unknown == 0) begin
      $display("RESET X PASS");
    end else begin
      $display("RESET X FAIL");
    end
    $finish;
  end

endmodule
