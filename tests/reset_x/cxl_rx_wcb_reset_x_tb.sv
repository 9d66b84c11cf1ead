// Top reset four-state bench
`timescale 1ns / 1ps

module cxl_rx_wcb_reset_x_tb;

  // Clocks
  // Each lane's clock is a little off core_clk, and no two are alike.
  logic [7:0] rx_clk = '0;
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic scan_clk = 1'b0;

  always #0.5 core_clk = ~core_clk;
  always #2.0 hclk = ~hclk;

  for (genvar lane = 0; lane < 8; lane++) begin : lane_clocks
    always #(0.5 + 0.0003 * (lane + 1)) rx_clk[lane] = ~rx_clk[lane];
  end

  // Ports
  logic [7:0]   rx_rst_n;
  logic [255:0] pipe_rx_data;
  logic [7:0]   pipe_rx_valid;
  logic         fill_valid;
  logic         fill_ready;
  logic         fill_kind;
  logic [3:0]   fill_line;
  logic [3:0]   fill_gen;
  logic [5:0]   fill_sector;
  logic         fill_half;
  logic [255:0] fill_data;
  logic         evict_valid;
  logic         evict_ready;
  logic [1:0]   evict_kind;
  logic [39:0]  evict_page;
  logic [6:0]   evict_beat;
  logic [255:0] evict_data;
  logic [31:0]  evict_strb;
  logic [11:0]  evict_tag;
  logic         evict_poison;
  logic         evict_last;
  logic         req_valid;
  logic         req_ready;
  logic [127:0] req_data;
  logic         link_up;
  logic         link_active;
  logic         link_store_credit;
  logic         link_req_credit;
  logic         link_cpl_valid;
  logic [11:0]  link_cpl_tag;
  logic         link_err_valid;
  logic [2:0]   link_err_kind;
  logic [9:0]   link_err_seq;
  logic         link_rx_retry_valid;
  logic [9:0]   link_rx_retry_seq;
  logic         link_rx_ack_valid;
  logic [9:0]   link_rx_ack_seq;
  logic         link_rx_credit_valid;
  logic [7:0]   link_rx_credit_rsp;
  logic [7:0]   link_rx_credit_data;
  logic [7:0]   link_lane_lock;
  logic         ahb_hsel;
  logic [31:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         core_rst_n;
  logic         hrst_n;
  logic         scan_en;
  logic         scan_mode;
  logic [31:0]  scan_in;
  logic [31:0]  scan_out;

  cxl_rx_wcb dut (
    .rx_clk               (rx_clk),
    .rx_rst_n             (rx_rst_n),
    .pipe_rx_data         (pipe_rx_data),
    .pipe_rx_valid        (pipe_rx_valid),
    .fill_valid           (fill_valid),
    .fill_ready           (fill_ready),
    .fill_kind            (fill_kind),
    .fill_line            (fill_line),
    .fill_gen             (fill_gen),
    .fill_sector          (fill_sector),
    .fill_half            (fill_half),
    .fill_data            (fill_data),
    .evict_valid          (evict_valid),
    .evict_ready          (evict_ready),
    .evict_kind           (evict_kind),
    .evict_page           (evict_page),
    .evict_beat           (evict_beat),
    .evict_data           (evict_data),
    .evict_strb           (evict_strb),
    .evict_tag            (evict_tag),
    .evict_poison         (evict_poison),
    .evict_last           (evict_last),
    .req_valid            (req_valid),
    .req_ready            (req_ready),
    .req_data             (req_data),
    .link_up              (link_up),
    .link_active          (link_active),
    .link_store_credit    (link_store_credit),
    .link_req_credit      (link_req_credit),
    .link_cpl_valid       (link_cpl_valid),
    .link_cpl_tag         (link_cpl_tag),
    .link_err_valid       (link_err_valid),
    .link_err_kind        (link_err_kind),
    .link_err_seq         (link_err_seq),
    .link_rx_retry_valid  (link_rx_retry_valid),
    .link_rx_retry_seq    (link_rx_retry_seq),
    .link_rx_ack_valid    (link_rx_ack_valid),
    .link_rx_ack_seq      (link_rx_ack_seq),
    .link_rx_credit_valid (link_rx_credit_valid),
    .link_rx_credit_rsp   (link_rx_credit_rsp),
    .link_rx_credit_data  (link_rx_credit_data),
    .link_lane_lock       (link_lane_lock),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hburst           (ahb_hburst),
    .ahb_hprot            (ahb_hprot),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hready),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hresp            (ahb_hresp),
    .ahb_hrdata           (ahb_hrdata),
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_n),
    .hclk                 (hclk),
    .hrst_n               (hrst_n),
    .scan_clk             (scan_clk),
    .scan_en              (scan_en),
    .scan_mode            (scan_mode),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );

  // Resets, of which the bad case never asserts one
  string      never_assert = "";
  bit         rx_reset_used = 1'b1;
  bit         core_reset_used = 1'b1;
  bit         hclk_reset_used = 1'b1;
  logic [7:0] rx_reset_level;
  logic       core_reset_level;
  logic       hclk_reset_level;

  assign rx_rst_n = rx_reset_level | {8{!rx_reset_used}};
  assign core_rst_n = core_reset_level | !core_reset_used;
  assign hrst_n = hclk_reset_level | !hclk_reset_used;

  // Sample the control outputs in the middle of each core cycle
  // Fields that qualify a transfer count only while its valid is high, and
  // evict_data, ahb_hrdata and scan_out carry data.
  bit checking = 1'b0;
  int samples = 0;
  int unknown = 0;

  task automatic check_known(input string name, input logic [255:0] value);
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 20) begin
        $display("%0t: %s is unknown (%h)", $realtime, name, value[127:0]);
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      samples++;
      check_known("fill_ready", fill_ready);
      check_known("evict_valid", evict_valid);
      check_known("req_valid", req_valid);
      check_known("link_active", link_active);
      check_known("link_store_credit", link_store_credit);
      check_known("link_req_credit", link_req_credit);
      check_known("link_cpl_valid", link_cpl_valid);
      check_known("link_err_valid", link_err_valid);
      check_known("link_rx_retry_valid", link_rx_retry_valid);
      check_known("link_rx_ack_valid", link_rx_ack_valid);
      check_known("link_rx_credit_valid", link_rx_credit_valid);
      check_known("link_lane_lock", link_lane_lock);
      check_known("ahb_hreadyout", ahb_hreadyout);
      check_known("ahb_hresp", ahb_hresp);
      if (evict_valid !== 1'b0) begin
        check_known("evict_kind", evict_kind);
        check_known("evict_page", evict_page);
        check_known("evict_beat", evict_beat);
        check_known("evict_strb", evict_strb);
        check_known("evict_tag", evict_tag);
        check_known("evict_poison", evict_poison);
        check_known("evict_last", evict_last);
      end
      if (req_valid !== 1'b0) begin
        check_known("req_data", req_data);
      end
      if (link_cpl_valid !== 1'b0) begin
        check_known("link_cpl_tag", link_cpl_tag);
      end
      if (link_err_valid !== 1'b0) begin
        check_known("link_err_kind", link_err_kind);
        check_known("link_err_seq", link_err_seq);
      end
      if (link_rx_retry_valid !== 1'b0) begin
        check_known("link_rx_retry_seq", link_rx_retry_seq);
      end
      if (link_rx_ack_valid !== 1'b0) begin
        check_known("link_rx_ack_seq", link_rx_ack_seq);
      end
      if (link_rx_credit_valid !== 1'b0) begin
        check_known("link_rx_credit_rsp", link_rx_credit_rsp);
        check_known("link_rx_credit_data", link_rx_credit_data);
      end
    end
  end

  // Count the RESET messages on req_*
  int reset_messages = 0;

  always @(posedge core_clk) begin
    if (req_valid === 1'b1 && req_ready === 1'b1) begin
      reset_messages++;
      $display("%0t: req_* message %h accepted", $realtime, req_data);
    end
  end

  // Pulse one reset alone
  task automatic pulse_reset(input string name, input int lane);
    if (name == "rx_rst_n") begin
      $display("%0t: rx_rst_n[%0d] asserted alone", $realtime, lane);
      rx_reset_level[lane] = 1'b0;
    end else if (name == "core_rst_n") begin
      $display("%0t: core_rst_n asserted alone", $realtime);
      core_reset_level = 1'b0;
    end else begin
      $display("%0t: hrst_n asserted alone", $realtime);
      hclk_reset_level = 1'b0;
    end
    #30;
    rx_reset_level = '1;
    core_reset_level = 1'b1;
    hclk_reset_level = 1'b1;
    #100;
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("never_assert=%s", never_assert));
    if (never_assert == "rx_rst_n") begin
      rx_reset_used = 1'b0;
    end else if (never_assert == "core_rst_n") begin
      core_reset_used = 1'b0;
    end else if (never_assert == "hrst_n") begin
      hclk_reset_used = 1'b0;
    end else if (never_assert != "") begin
      $display("unknown reset %s", never_assert);
      $display("RESET X FAIL");
      $finish;
    end
    if (never_assert != "") begin
      $display("bad case: %s is never asserted", never_assert);
    end

    // Hold valid inputs low and drive ignored data unknown
    pipe_rx_valid = '0;
    pipe_rx_data = 'x;
    fill_valid = 1'b0;
    fill_kind = 1'bx;
    fill_line = 'x;
    fill_gen = 'x;
    fill_sector = 'x;
    fill_half = 1'bx;
    fill_data = 'x;
    evict_ready = 1'b1;
    req_ready = 1'b1;
    link_up = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 'x;
    ahb_hwrite = 1'bx;
    ahb_hsize = 'x;
    ahb_hburst = 'x;
    ahb_hprot = 'x;
    ahb_hwdata = 'x;
    ahb_hready = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 'x;

    // Apply every reset and release them one by one
    rx_reset_level = '0;
    core_reset_level = 1'b0;
    hclk_reset_level = 1'b0;
    $display("%0t: rx_rst_n, core_rst_n and hrst_n asserted", $realtime);
    #20.3;
    rx_reset_level = '1;
    $display("%0t: rx_rst_n released", $realtime);
    #20.4;
    core_reset_level = 1'b1;
    $display("%0t: core_rst_n released", $realtime);
    #20.4;
    hclk_reset_level = 1'b1;
    $display("%0t: hrst_n released", $realtime);

    // Check from the fifth hclk edge after the last release
    #20;
    checking = 1'b1;
    $display("%0t: checking 14 control outputs, and 15 fields while their valid is high, each core cycle",
             $realtime);
    #300;

    // Apply each reset alone while checking
    pulse_reset("rx_rst_n", 3);
    pulse_reset("core_rst_n", 0);
    pulse_reset("hrst_n", 0);

    $display("checked %0d cycles, %0d unknown control outputs seen, %0d req_* messages", samples,
             unknown, reset_messages);
    if (samples > 0 && unknown == 0) begin
      $display("RESET X PASS");
    end else begin
      $display("RESET X FAIL");
    end
    $finish;
  end

endmodule
