// Top scan shift bench
`timescale 1ns / 1ps

module cxl_rx_wcb_scan_shift_tb;

  // Shift clock only
  // The functional clocks stay low, so every chain must run on scan_clk
  // through the clock muxes of both levels.
  logic [7:0] rx_clk = '0;
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic scan_clk = 1'b0;

  always #5 scan_clk = ~scan_clk;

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

  // Shift the pattern and record both ends
  int          cycles = 0;
  string       dump_path = "";
  int          dump;
  logic [31:0] pattern = 32'h1d2c_3b4a;
  logic [31:0] sampled;

  initial begin
    $timeformat(-9, 0, " ns", 0);
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("dump=%s", dump_path)) begin
      $display("usage: +cycles=N +dump=FILE");
      $finish;
    end
    dump = $fopen(dump_path, "w");

    // Hold the functional inputs steady and the east side idle
    pipe_rx_data = '0;
    pipe_rx_valid = '0;
    fill_valid = 1'b0;
    fill_kind = 1'b0;
    fill_line = '0;
    fill_gen = '0;
    fill_sector = '0;
    fill_half = 1'b0;
    fill_data = '0;
    evict_ready = 1'b0;
    req_ready = 1'b0;
    link_up = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = '0;
    ahb_hwrite = 1'b0;
    ahb_hsize = '0;
    ahb_hburst = '0;
    ahb_hprot = '0;
    ahb_hwdata = '0;
    ahb_hready = 1'b1;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;

    // Reset, then hold the resets inactive
    rx_rst_n = '0;
    core_rst_n = 1'b0;
    hrst_n = 1'b0;
    repeat (3) @(negedge scan_clk);
    rx_rst_n = '1;
    core_rst_n = 1'b1;
    hrst_n = 1'b1;
    $display("%0t: resets released, shifting %0d cycles", $realtime, cycles);

    // Sample scan_out, then apply the next pattern bits, once a cycle
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge scan_clk);
      sampled = scan_out;
      pattern = pattern ^ (pattern << 13);
      pattern = pattern ^ (pattern >> 17);
      pattern = pattern ^ (pattern << 5);
      scan_in = pattern;
      $fdisplay(dump, "%0d %b %b", cycle, scan_in, sampled);
      if (cycle % 1000 == 0) begin
        $display("%0t: cycle %0d", $realtime, cycle);
        $fflush();
      end
    end
    $fclose(dump);
    $display("%0t: shift done", $realtime);
    $finish;
  end

endmodule
