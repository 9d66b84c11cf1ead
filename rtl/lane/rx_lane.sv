// Lane partition
module rx_lane #(
  parameter int EB_DEPTH = 32
) (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [31:0] pipe_rx_data,
  input  logic        pipe_rx_valid,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        deskew_pop,
  input  logic        deskew_flush,
  output logic        deskew_valid,
  output logic [31:0] deskew_data,
  output logic        deskew_os,
  output logic        deskew_os_start,
  output logic        deskew_skp_end,
  output logic        deskew_sds,
  output logic [5:0]  deskew_level,
  output logic        deskew_pushed_data,
  output logic        deskew_pushed_sds,
  input  logic [2:0]  cfg_lane,
  input  logic        cfg_prbs_en,
  output logic        stat_lock,
  output logic        stat_rx_reset,
  output logic [15:0] stat_prbs_errors,
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  logic        rx_clock;
  logic        core_clock;
  logic        rx_reset_n;

  logic [31:0] raw_data;
  logic        raw_valid;

  logic        word_valid;
  logic [31:0] word_data;
  logic        word_os;
  logic        word_first;
  logic        word_last;
  logic        word_skp;
  logic        locked;

  logic [31:0] descrambled;
  logic        mark_valid;
  logic        mark_os;
  logic        mark_os_start;
  logic        mark_skp_end;
  logic        mark_sds;
  logic        mark_removable;

  logic        transfer_request;
  logic [15:0] transfer_count;
  logic        transfer_ack;

  logic        buffer_valid;
  logic [35:0] buffer_word;
  logic        buffer_hold;
  logic        buffer_removable;
  logic        deskew_push;
  logic [35:0] deskew_word;

  // Clocks and reset
  clock_mux u_rx_clock_mux (
    .clk_func    (rx_clk),
    .clk_scan    (scan_clk),
    .select_scan (scan_mode),
    .clk_out     (rx_clock)
  );

  clock_mux u_core_clock_mux (
    .clk_func    (core_clk),
    .clk_scan    (scan_clk),
    .select_scan (scan_mode),
    .clk_out     (core_clock)
  );

  reset_sync u_rx_reset_sync (
    .clk       (rx_clock),
    .rst_in_n  (rx_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rx_reset_n)
  );

  // Receive path on rx_clk
  pipe_capture u_capture (
    .clk        (rx_clock),
    .pipe_data  (pipe_rx_data),
    .pipe_valid (pipe_rx_valid),
    .raw_data   (raw_data),
    .raw_valid  (raw_valid)
  );

  block_aligner u_aligner (
    .clk        (rx_clock),
    .rst_n      (rx_reset_n),
    .raw_data   (raw_data),
    .raw_valid  (raw_valid),
    .word_valid (word_valid),
    .word_data  (word_data),
    .word_os    (word_os),
    .word_first (word_first),
    .word_last  (word_last),
    .word_skp   (word_skp),
    .locked     (locked)
  );

  descrambler u_descrambler (
    .clk        (rx_clock),
    .rst_n      (rx_reset_n),
    .cfg_lane   (cfg_lane),
    .word_valid (word_valid),
    .word_data  (word_data),
    .word_os    (word_os),
    .word_first (word_first),
    .word_last  (word_last),
    .word_skp   (word_skp),
    .out_data   (descrambled)
  );

  skp_marker u_marker (
    .clk            (rx_clock),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .word_os        (word_os),
    .word_first     (word_first),
    .word_skp       (word_skp),
    .mark_valid     (mark_valid),
    .mark_os        (mark_os),
    .mark_os_start  (mark_os_start),
    .mark_skp_end   (mark_skp_end),
    .mark_sds       (mark_sds),
    .mark_removable (mark_removable)
  );

  prbs_checker u_prbs (
    .clk              (rx_clock),
    .rst_n            (rx_reset_n),
    .cfg_prbs_en      (cfg_prbs_en),
    .raw_data         (raw_data),
    .raw_valid        (raw_valid),
    .transfer_ack     (transfer_ack),
    .transfer_request (transfer_request),
    .transfer_count   (transfer_count)
  );

  // Crossing to core_clk
  elastic_buffer #(
    .DEPTH (EB_DEPTH)
  ) u_elastic_buffer (
    .write_clk        (rx_clock),
    .write_rst_n      (rx_reset_n),
    .write_entry      ({mark_valid, mark_removable, mark_sds, mark_skp_end, mark_os_start, mark_os, descrambled}),
    .read_clk         (core_clock),
    .read_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .read_valid       (buffer_valid),
    .read_word        (buffer_word),
    .read_removable   (buffer_removable),
    .read_hold        (buffer_hold),
    .write_reset_seen (stat_rx_reset)
  );

  // Push every word but the SKP words
  // Each elastic buffer adds and drops SKP words on its own, so the lanes'
  // FIFOs hold the same words only without them. Otherwise the aligner holds
  // the other lanes while one passes an extra SKP word, and each hold adds a
  // word to their FIFOs.
  assign deskew_push = buffer_valid && !buffer_removable;

  // Deskew and status on core_clk
  deskew_fifo u_deskew (
    .clk         (core_clock),
    .hold        (buffer_hold),
    .flush       (deskew_flush),
    .scan_en     (scan_en),
    .push        (deskew_push),
    .push_word   (buffer_word),
    .pop         (deskew_pop),
    .out_valid   (deskew_valid),
    .out_word    (deskew_word),
    .level       (deskew_level),
    .pushed_data (deskew_pushed_data),
    .pushed_sds  (deskew_pushed_sds)
  );

  assign deskew_data = deskew_word[31:0];
  assign deskew_os = deskew_word[32];
  assign deskew_os_start = deskew_word[33];
  assign deskew_skp_end = deskew_word[34];
  assign deskew_sds = deskew_word[35];

  lane_status u_status (
    .clk              (core_clock),
    .rst_n            (core_rst_n),
    .lock             (locked),
    .cfg_prbs_en      (cfg_prbs_en),
    .transfer_request (transfer_request),
    .transfer_count   (transfer_count),
    .transfer_ack     (transfer_ack),
    .stat_lock        (stat_lock),
    .stat_prbs_errors (stat_prbs_errors)
  );

  // Tie off scan until insertion
  assign scan_out = 2'b00;

endmodule
