// Link path
module link_path #(
  localparam int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  output logic [LANES-1:0]      deskew_pop,
  output logic                  deskew_flush,
  input  logic [LANES-1:0]      deskew_valid,
  input  logic [LANES-1:0][31:0] deskew_data,
  input  logic [LANES-1:0]      deskew_os,
  input  logic [LANES-1:0]      deskew_os_start,
  input  logic [LANES-1:0]      deskew_skp_end,
  input  logic [LANES-1:0]      deskew_sds,
  input  logic [LANES-1:0][5:0] deskew_level,
  input  logic                  first_pushed_data,
  input  logic                  first_pushed_sds,
  input  logic [LANES-1:0]      stat_lock,
  input  logic [LANES-1:0]      stat_rx_reset,

  input  logic                  link_up,
  output logic                  link_active,
  output logic                  link_err_valid,
  output logic [2:0]            link_err_kind,
  output logic [9:0]            link_err_seq,
  output logic                  link_rx_retry_valid,
  output logic [9:0]            link_rx_retry_seq,
  output logic                  link_rx_ack_valid,
  output logic [9:0]            link_rx_ack_seq,
  output logic                  link_rx_credit_valid,
  output logic [7:0]            link_rx_credit_rsp,
  output logic [7:0]            link_rx_credit_data,
  output logic [LANES-1:0]      link_lane_lock,

  output logic [1:0]            wslot_valid,
  output logic [1:0]            wslot_header,
  output logic [1:0][1:0]       wslot_index,
  output logic [1:0][127:0]     wslot_data,
  output logic [1:0]            wslot_next_flit,
  output logic                  verdict_valid,
  output logic                  verdict_good,

  output logic                  rmsg_valid,
  output logic [127:0]          rmsg_data,

  output logic [1:0]            hold_valid,
  output logic [1:0][3:0]       hold_line,
  output logic [1:0][5:0]       hold_sector,
  output logic [1:0]            hold_next_flit,

  input  logic [15:0]           ls_valid,
  input  logic [15:0][37:0]     ls_tag,
  input  logic [15:0][63:0]     ls_dirty,
  input  logic [15:0][63:0]     ls_present,
  input  logic [15:0]           ls_newer,

  output logic [15:0]           stat_crc_errors,
  output logic [15:0]           stat_link_errors,
  output logic                  stat_link_active,
  output logic                  stat_discarding
);

  logic [LANES-1:0]       consume;
  logic [LANES-1:0]       available;
  logic [LANES-1:0]       head_valid;
  logic [LANES-1:0][31:0] head_data;
  logic [LANES-1:0]       head_os;
  logic [LANES-1:0]       head_os_start;
  logic [LANES-1:0]       head_skp_end;
  logic [LANES-1:0]       head_sds;
  logic [LANES-1:0]       lane_rx_reset;
  logic [LANES-1:0]       pop_allowed;
  logic [LANES-1:0][5:0]  level;
  logic                   take_data;
  logic                   first_data;
  logic                   first_sds;
  logic                   first_locked;
  logic                   align_change;
  logic                   align_error;
  logic                   tail_data;
  logic                   tail_sds;
  logic [255:0]           head_word;

  logic                   word_valid;
  logic                   word_ends;
  logic                   word_start;
  logic                   word_restart;
  logic [15:0]            word_header;
  logic [15:0]            flit_header;
  logic [1:0][127:0]      slot;
  logic [1:0][3:0][63:0]  slot_sectors;
  logic                   slot_a_valid;
  logic [1:0]             slot_a_index;
  logic                   slot_b_valid;
  logic [1:0]             slot_b_index;
  logic                   slot_b_here;
  logic                   crc_good;

  logic [1:0]             lookup_hit;
  logic [1:0][1:0]        lookup_way;
  logic [1:0]             lookup_dirty;
  logic [1:0]             lookup_present;
  logic [1:0][3:0]        lookup_line;

  logic                   malformed;
  logic [1:0]             push;
  logic [1:0][67:0]       push_message;
  logic                   push_next_flit;
  logic [3:0]             control_kind;
  logic [9:0]             control_seq;
  logic [7:0]             control_rsp;
  logic [7:0]             control_data;
  logic                   live_flit;
  logic                   live_start;
  logic                   commit;
  logic                   rollback;

  // Register each lane's words
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    lane_receiver u_receiver (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .deskew_pop      (deskew_pop[lane]),
      .deskew_flush    (deskew_flush),
      .deskew_valid    (deskew_valid[lane]),
      .deskew_data     (deskew_data[lane]),
      .deskew_os       (deskew_os[lane]),
      .deskew_os_start (deskew_os_start[lane]),
      .deskew_skp_end  (deskew_skp_end[lane]),
      .deskew_sds      (deskew_sds[lane]),
      .deskew_level    (deskew_level[lane]),
      .stat_lock       (stat_lock[lane]),
      .stat_rx_reset   (stat_rx_reset[lane]),
      .pop_allowed     (pop_allowed[lane]),
      .consume         (consume[lane]),
      .available       (available[lane]),
      .level           (level[lane]),
      .head_valid      (head_valid[lane]),
      .head_data       (head_data[lane]),
      .head_os         (head_os[lane]),
      .head_os_start   (head_os_start[lane]),
      .head_skp_end    (head_skp_end[lane]),
      .head_sds        (head_sds[lane]),
      .lock            (link_lane_lock[lane]),
      .rx_reset        (lane_rx_reset[lane])
    );
  end

  // Register lane 0's FIFO tail marks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_data <= 1'b0;
      tail_sds <= 1'b0;
    end else begin
      tail_data <= first_pushed_data;
      tail_sds <= first_pushed_sds;
    end
  end

  // Stripe the lanes, byte 8j + i from lane i's symbol j
  for (genvar lane = 0; lane < LANES; lane++) begin : g_stripe
    for (genvar symbol = 0; symbol < 4; symbol++) begin : g_symbol
      assign head_word[8 * (LANES * symbol + lane) +: 8] = head_data[lane][8 * symbol +: 8];
    end
  end

  lane_aligner #(
    .LANES (LANES)
  ) u_aligner (
    .clk           (clk),
    .rst_n         (rst_n),
    .head_valid    (head_valid),
    .head_os       (head_os),
    .head_os_start (head_os_start),
    .head_skp_end  (head_skp_end),
    .head_sds      (head_sds),
    .available     (available),
    .level         (level),
    .lock          (link_lane_lock),
    .rx_reset      (lane_rx_reset),
    .consume       (consume),
    .pop_allowed   (pop_allowed),
    .take_data     (take_data),
    .first_data    (first_data),
    .first_sds     (first_sds),
    .first_locked  (first_locked),
    .align_change  (align_change),
    .align_error   (align_error),
    .deskew_flush  (deskew_flush)
  );

  // Frame the flits and check their CRC
  flit_assembler u_assembler (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .head_word      (head_word),
    .take_data      (take_data),
    .first_data     (first_data),
    .first_sds      (first_sds),
    .first_locked   (first_locked),
    .align_change   (align_change),
    .tail_data      (tail_data),
    .tail_sds       (tail_sds),
    .deskew_flush   (deskew_flush),
    .word_valid     (word_valid),
    .word_ends      (word_ends),
    .word_start     (word_start),
    .word_restart   (word_restart),
    .word_header    (word_header),
    .flit_header    (flit_header),
    .slot_a         (slot[0]),
    .slot_a_sectors (slot_sectors[0]),
    .slot_a_valid   (slot_a_valid),
    .slot_a_index   (slot_a_index),
    .slot_b         (slot[1]),
    .slot_b_sectors (slot_sectors[1]),
    .slot_b_valid   (slot_b_valid),
    .slot_b_index   (slot_b_index),
    .slot_b_here    (slot_b_here),
    .crc_good       (crc_good)
  );

  // Look up both slots
  for (genvar index = 0; index < 2; index++) begin : g_lookup
    read_lookup u_lookup (
      .page          (slot[index][61:22]),
      .sector_select (slot_sectors[index]),
      .ls_valid      (ls_valid),
      .ls_tag        (ls_tag),
      .ls_dirty      (ls_dirty),
      .ls_present    (ls_present),
      .ls_newer      (ls_newer),
      .hit           (lookup_hit[index]),
      .way           (lookup_way[index]),
      .dirty         (lookup_dirty[index]),
      .present       (lookup_present[index]),
      .supply_line   (lookup_line[index])
    );
  end

  slot_decoder u_decoder (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .word_valid      (word_valid),
    .word_ends       (word_ends),
    .word_start      (word_start),
    .word_header     (word_header),
    .flit_header     (flit_header),
    .slot_a          (slot[0]),
    .slot_a_valid    (slot_a_valid),
    .slot_a_index    (slot_a_index),
    .slot_b          (slot[1]),
    .slot_b_valid    (slot_b_valid),
    .slot_b_index    (slot_b_index),
    .slot_b_here     (slot_b_here),
    .live_flit       (live_flit),
    .live_start      (live_start),
    .commit          (commit),
    .rollback        (rollback),
    .lookup_hit      (lookup_hit),
    .lookup_way      (lookup_way),
    .lookup_dirty    (lookup_dirty),
    .lookup_present  (lookup_present),
    .lookup_line     (lookup_line),
    .malformed       (malformed),
    .push            (push),
    .push_message    (push_message),
    .push_next_flit  (push_next_flit),
    .wslot_valid     (wslot_valid),
    .wslot_header    (wslot_header),
    .wslot_index     (wslot_index),
    .wslot_data      (wslot_data),
    .wslot_next_flit (wslot_next_flit),
    .hold_valid      (hold_valid),
    .hold_line       (hold_line),
    .hold_sector     (hold_sector),
    .hold_next_flit  (hold_next_flit),
    .control_kind    (control_kind),
    .control_seq     (control_seq),
    .control_rsp     (control_rsp),
    .control_data    (control_data)
  );

  // Judge the flits and report errors
  link_control #(
    .LANES (LANES)
  ) u_control (
    .clk                  (clk),
    .rst_n                (rst_n),
    .link_up              (link_up),
    .lane_lock            (link_lane_lock),
    .lane_rx_reset        (lane_rx_reset),
    .align_error          (align_error),
    .word_valid           (word_valid),
    .word_ends            (word_ends),
    .word_start           (word_start),
    .word_restart         (word_restart),
    .flit_type            (flit_header[1:0]),
    .crc_good             (crc_good),
    .malformed            (malformed),
    .control_kind         (control_kind),
    .control_seq          (control_seq),
    .control_rsp          (control_rsp),
    .control_data         (control_data),
    .live_flit            (live_flit),
    .live_start           (live_start),
    .commit               (commit),
    .rollback             (rollback),
    .verdict_valid        (verdict_valid),
    .verdict_good         (verdict_good),
    .link_active          (link_active),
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
    .stat_crc_errors      (stat_crc_errors),
    .stat_link_errors     (stat_link_errors),
    .stat_discarding      (stat_discarding)
  );

  assign stat_link_active = link_active;

  // Release reads after their flit's CRC
  read_release u_release (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .push           (push),
    .push_message   (push_message),
    .push_next_flit (push_next_flit),
    .commit         (commit),
    .rollback       (rollback),
    .rmsg_valid     (rmsg_valid),
    .rmsg_data      (rmsg_data)
  );

endmodule
