// CXL receive front end and write-combining buffer
module cxl_rx_wcb (
  // West edge: PIPE
  input  logic [7:0]   rx_clk,
  input  logic [7:0]   rx_rst_n,
  input  logic [255:0] pipe_rx_data,
  input  logic [7:0]   pipe_rx_valid,

  // East edge: fill in
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic         fill_kind,
  input  logic [3:0]   fill_line,
  input  logic [3:0]   fill_gen,
  input  logic [5:0]   fill_sector,
  input  logic         fill_half,
  input  logic [255:0] fill_data,

  // East edge: eviction out
  output logic         evict_valid,
  input  logic         evict_ready,
  output logic [1:0]   evict_kind,
  output logic [39:0]  evict_page,
  output logic [6:0]   evict_beat,
  output logic [255:0] evict_data,
  output logic [31:0]  evict_strb,
  output logic [11:0]  evict_tag,
  output logic         evict_poison,
  output logic         evict_last,

  // East edge: request stream
  output logic         req_valid,
  input  logic         req_ready,
  output logic [127:0] req_data,

  // North edge: link transmitter
  input  logic         link_up,
  output logic         link_active,
  output logic         link_store_credit,
  output logic         link_req_credit,
  output logic         link_cpl_valid,
  output logic [11:0]  link_cpl_tag,
  output logic         link_err_valid,
  output logic [2:0]   link_err_kind,
  output logic [9:0]   link_err_seq,
  output logic         link_rx_retry_valid,
  output logic [9:0]   link_rx_retry_seq,
  output logic         link_rx_ack_valid,
  output logic [9:0]   link_rx_ack_seq,
  output logic         link_rx_credit_valid,
  output logic [7:0]   link_rx_credit_rsp,
  output logic [7:0]   link_rx_credit_data,
  output logic [7:0]   link_lane_lock,

  // North edge: AHB-Lite
  input  logic         ahb_hsel,
  input  logic [31:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  // Clocks, resets and test
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         hclk,
  input  logic         hrst_n,
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  logic core_clk_root;
  logic hclk_root;
  logic core_rst_sync_n;
  logic hrst_sync_n;

  // Clock roots and resets
  top_clocking u_clocking (
    .core_clk        (core_clk),
    .hclk            (hclk),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .core_rst_n      (core_rst_n),
    .hrst_n          (hrst_n),
    .core_clk_root   (core_clk_root),
    .hclk_root       (hclk_root),
    .core_rst_sync_n (core_rst_sync_n),
    .hrst_sync_n     (hrst_sync_n)
  );

  // Lane partitions, lane 0 at the north
  logic [7:0]        deskew_pop;
  logic              deskew_flush;
  logic              first_pushed_data;
  logic              first_pushed_sds;
  logic [7:0]        deskew_valid;
  logic [7:0][31:0]  deskew_data;
  logic [7:0]        deskew_os;
  logic [7:0]        deskew_os_start;
  logic [7:0]        deskew_skp_end;
  logic [7:0]        deskew_sds;
  logic [7:0][5:0]   deskew_level;
  logic [7:0]        lane_lock;
  logic [7:0]        lane_rx_reset;
  logic [7:0][15:0]  lane_prbs_errors;
  logic [7:0]        cfg_prbs_en;

  rx_lane u_lane_0 (
    .rx_clk             (rx_clk[0]),
    .rx_rst_n           (rx_rst_n[0]),
    .pipe_rx_data       (pipe_rx_data[31:0]),
    .pipe_rx_valid      (pipe_rx_valid[0]),
    .core_clk           (core_clk_root),
    .core_rst_n         (core_rst_sync_n),
    .deskew_pop         (deskew_pop[0]),
    .deskew_flush       (deskew_flush),
    .deskew_valid       (deskew_valid[0]),
    .deskew_data        (deskew_data[0]),
    .deskew_os          (deskew_os[0]),
    .deskew_os_start    (deskew_os_start[0]),
    .deskew_skp_end     (deskew_skp_end[0]),
    .deskew_sds         (deskew_sds[0]),
    .deskew_level       (deskew_level[0]),
    .deskew_pushed_data (first_pushed_data),
    .deskew_pushed_sds  (first_pushed_sds),
    .cfg_lane           (3'd0),
    .cfg_prbs_en        (cfg_prbs_en[0]),
    .stat_lock          (lane_lock[0]),
    .stat_rx_reset      (lane_rx_reset[0]),
    .stat_prbs_errors   (lane_prbs_errors[0]),
    .scan_clk           (scan_clk),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in[1:0]),
    .scan_out           (scan_out[1:0])
  );

  rx_lane u_lane_1 (
    .rx_clk             (rx_clk[1]),
    .rx_rst_n           (rx_rst_n[1]),
    .pipe_rx_data       (pipe_rx_data[63:32]),
    .pipe_rx_valid      (pipe_rx_valid[1]),
    .core_clk           (core_clk_root),
    .core_rst_n         (core_rst_sync_n),
    .deskew_pop         (deskew_pop[1]),
    .deskew_flush       (deskew_flush),
    .deskew_valid       (deskew_valid[1]),
    .deskew_data        (deskew_data[1]),
    .deskew_os          (deskew_os[1]),
    .deskew_os_start    (deskew_os_start[1]),
    .deskew_skp_end     (deskew_skp_end[1]),
    .deskew_sds         (deskew_sds[1]),
    .deskew_level       (deskew_level[1]),
    .deskew_pushed_data (),
    .deskew_pushed_sds  (),
    .cfg_lane           (3'd1),
    .cfg_prbs_en        (cfg_prbs_en[1]),
    .stat_lock          (lane_lock[1]),
    .stat_rx_reset      (lane_rx_reset[1]),
    .stat_prbs_errors   (lane_prbs_errors[1]),
    .scan_clk           (scan_clk),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in[3:2]),
    .scan_out           (scan_out[3:2])
  );

  rx_lane u_lane_2 (
    .rx_clk             (rx_clk[2]),
    .rx_rst_n           (rx_rst_n[2]),
    .pipe_rx_data       (pipe_rx_data[95:64]),
    .pipe_rx_valid      (pipe_rx_valid[2]),
    .core_clk           (core_clk_root),
    .core_rst_n         (core_rst_sync_n),
    .deskew_pop         (deskew_pop[2]),
    .deskew_flush       (deskew_flush),
    .deskew_valid       (deskew_valid[2]),
    .deskew_data        (deskew_data[2]),
    .deskew_os          (deskew_os[2]),
    .deskew_os_start    (deskew_os_start[2]),
    .deskew_skp_end     (deskew_skp_end[2]),
    .deskew_sds         (deskew_sds[2]),
    .deskew_level       (deskew_level[2]),
    .deskew_pushed_data (),
    .deskew_pushed_sds  (),
    .cfg_lane           (3'd2),
    .cfg_prbs_en        (cfg_prbs_en[2]),
    .stat_lock          (lane_lock[2]),
    .stat_rx_reset      (lane_rx_reset[2]),
    .stat_prbs_errors   (lane_prbs_errors[2]),
    .scan_clk           (scan_clk),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in[5:4]),
    .scan_out           (scan_out[5:4])
  );

  rx_lane u_lane_3 (
    .rx_clk             (rx_clk[3]),
    .rx_rst_n           (rx_rst_n[3]),
    .pipe_rx_data       (pipe_rx_data[127:96]),
    .pipe_rx_valid      (pipe_rx_valid[3]),
    .core_clk           (core_clk_root),
    .core_rst_n         (core_rst_sync_n),
    .deskew_pop         (deskew_pop[3]),
    .deskew_flush       (deskew_flush),
    .deskew_valid       (deskew_valid[3]),
    .deskew_data        (deskew_data[3]),
    .deskew_os          (deskew_os[3]),
    .deskew_os_start    (deskew_os_start[3]),
    .deskew_skp_end     (deskew_skp_end[3]),
    .deskew_sds         (deskew_sds[3]),
    .deskew_level       (deskew_level[3]),
    .deskew_pushed_data (),
    .deskew_pushed_sds  (),
    .cfg_lane           (3'd3),
    .cfg_prbs_en        (cfg_prbs_en[3]),
    .stat_lock          (lane_lock[3]),
    .stat_rx_reset      (lane_rx_reset[3]),
    .stat_prbs_errors   (lane_prbs_errors[3]),
    .scan_clk           (scan_clk),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in[7:6]),
    .scan_out           (scan_out[7:6])
  );

  rx_lane u_lane_4 (
    .rx_clk             (rx_clk[4]),
    .rx_rst_n           (rx_rst_n[4]),
    .pipe_rx_data       (pipe_rx_data[159:128]),
    .pipe_rx_valid      (pipe_rx_valid[4]),
    .core_clk           (core_clk_root),
    .core_rst_n         (core_rst_sync_n),
    .deskew_pop         (deskew_pop[4]),
    .deskew_flush       (deskew_flush),
    .deskew_valid       (deskew_valid[4]),
    .deskew_data        (deskew_data[4]),
    .deskew_os          (deskew_os[4]),
    .deskew_os_start    (deskew_os_start[4]),
    .deskew_skp_end     (deskew_skp_end[4]),
    .deskew_sds         (deskew_sds[4]),
    .deskew_level       (deskew_level[4]),
    .deskew_pushed_data (),
    .deskew_pushed_sds  (),
    .cfg_lane           (3'd4),
    .cfg_prbs_en        (cfg_prbs_en[4]),
    .stat_lock          (lane_lock[4]),
    .stat_rx_reset      (lane_rx_reset[4]),
    .stat_prbs_errors   (lane_prbs_errors[4]),
    .scan_clk           (scan_clk),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in[9:8]),
    .scan_out           (scan_out[9:8])
  );

  rx_lane u_lane_5 (
    .rx_clk             (rx_clk[5]),
    .rx_rst_n           (rx_rst_n[5]),
    .pipe_rx_data       (pipe_rx_data[191:160]),
    .pipe_rx_valid      (pipe_rx_valid[5]),
    .core_clk           (core_clk_root),
    .core_rst_n         (core_rst_sync_n),
    .deskew_pop         (deskew_pop[5]),
    .deskew_flush       (deskew_flush),
    .deskew_valid       (deskew_valid[5]),
    .deskew_data        (deskew_data[5]),
    .deskew_os          (deskew_os[5]),
    .deskew_os_start    (deskew_os_start[5]),
    .deskew_skp_end     (deskew_skp_end[5]),
    .deskew_sds         (deskew_sds[5]),
    .deskew_level       (deskew_level[5]),
    .deskew_pushed_data (),
    .deskew_pushed_sds  (),
    .cfg_lane           (3'd5),
    .cfg_prbs_en        (cfg_prbs_en[5]),
    .stat_lock          (lane_lock[5]),
    .stat_rx_reset      (lane_rx_reset[5]),
    .stat_prbs_errors   (lane_prbs_errors[5]),
    .scan_clk           (scan_clk),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in[11:10]),
    .scan_out           (scan_out[11:10])
  );

  rx_lane u_lane_6 (
    .rx_clk             (rx_clk[6]),
    .rx_rst_n           (rx_rst_n[6]),
    .pipe_rx_data       (pipe_rx_data[223:192]),
    .pipe_rx_valid      (pipe_rx_valid[6]),
    .core_clk           (core_clk_root),
    .core_rst_n         (core_rst_sync_n),
    .deskew_pop         (deskew_pop[6]),
    .deskew_flush       (deskew_flush),
    .deskew_valid       (deskew_valid[6]),
    .deskew_data        (deskew_data[6]),
    .deskew_os          (deskew_os[6]),
    .deskew_os_start    (deskew_os_start[6]),
    .deskew_skp_end     (deskew_skp_end[6]),
    .deskew_sds         (deskew_sds[6]),
    .deskew_level       (deskew_level[6]),
    .deskew_pushed_data (),
    .deskew_pushed_sds  (),
    .cfg_lane           (3'd6),
    .cfg_prbs_en        (cfg_prbs_en[6]),
    .stat_lock          (lane_lock[6]),
    .stat_rx_reset      (lane_rx_reset[6]),
    .stat_prbs_errors   (lane_prbs_errors[6]),
    .scan_clk           (scan_clk),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in[13:12]),
    .scan_out           (scan_out[13:12])
  );

  rx_lane u_lane_7 (
    .rx_clk             (rx_clk[7]),
    .rx_rst_n           (rx_rst_n[7]),
    .pipe_rx_data       (pipe_rx_data[255:224]),
    .pipe_rx_valid      (pipe_rx_valid[7]),
    .core_clk           (core_clk_root),
    .core_rst_n         (core_rst_sync_n),
    .deskew_pop         (deskew_pop[7]),
    .deskew_flush       (deskew_flush),
    .deskew_valid       (deskew_valid[7]),
    .deskew_data        (deskew_data[7]),
    .deskew_os          (deskew_os[7]),
    .deskew_os_start    (deskew_os_start[7]),
    .deskew_skp_end     (deskew_skp_end[7]),
    .deskew_sds         (deskew_sds[7]),
    .deskew_level       (deskew_level[7]),
    .deskew_pushed_data (),
    .deskew_pushed_sds  (),
    .cfg_lane           (3'd7),
    .cfg_prbs_en        (cfg_prbs_en[7]),
    .stat_lock          (lane_lock[7]),
    .stat_rx_reset      (lane_rx_reset[7]),
    .stat_prbs_errors   (lane_prbs_errors[7]),
    .scan_clk           (scan_clk),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in[15:14]),
    .scan_out           (scan_out[15:14])
  );

  // Link path
  logic [1:0]         wslot_valid;
  logic [1:0]         wslot_header;
  logic [1:0][1:0]    wslot_index;
  logic [1:0][127:0]  wslot_data;
  logic [1:0]         wslot_next_flit;
  logic               verdict_valid;
  logic               verdict_good;
  logic               rmsg_valid;
  logic [127:0]       rmsg_data;
  logic [1:0]         hold_valid;
  logic [1:0][3:0]    hold_line;
  logic [1:0][5:0]    hold_sector;
  logic [1:0]         hold_next_flit;
  logic [15:0]        ls_valid;
  logic [15:0][37:0]  ls_tag;
  logic [15:0][63:0]  ls_dirty;
  logic [15:0][63:0]  ls_present;
  logic [15:0]        ls_newer;
  logic [15:0]        stat_crc_errors;
  logic [15:0]        stat_link_errors;
  logic               stat_link_active;
  logic               stat_discarding;

  link_path u_link (
    .clk                  (core_clk_root),
    .rst_n                (core_rst_sync_n),
    .scan_en              (scan_en),
    .deskew_pop           (deskew_pop),
    .deskew_flush         (deskew_flush),
    .deskew_valid         (deskew_valid),
    .deskew_data          (deskew_data),
    .deskew_os            (deskew_os),
    .deskew_os_start      (deskew_os_start),
    .deskew_skp_end       (deskew_skp_end),
    .deskew_sds           (deskew_sds),
    .deskew_level         (deskew_level),
    .first_pushed_data    (first_pushed_data),
    .first_pushed_sds     (first_pushed_sds),
    .stat_lock            (lane_lock),
    .stat_rx_reset        (lane_rx_reset),
    .link_up              (link_up),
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
    .link_lane_lock       (link_lane_lock),
    .wslot_valid          (wslot_valid),
    .wslot_header         (wslot_header),
    .wslot_index          (wslot_index),
    .wslot_data           (wslot_data),
    .wslot_next_flit      (wslot_next_flit),
    .verdict_valid        (verdict_valid),
    .verdict_good         (verdict_good),
    .rmsg_valid           (rmsg_valid),
    .rmsg_data            (rmsg_data),
    .hold_valid           (hold_valid),
    .hold_line            (hold_line),
    .hold_sector          (hold_sector),
    .hold_next_flit       (hold_next_flit),
    .ls_valid             (ls_valid),
    .ls_tag               (ls_tag),
    .ls_dirty             (ls_dirty),
    .ls_present           (ls_present),
    .ls_newer             (ls_newer),
    .stat_crc_errors      (stat_crc_errors),
    .stat_link_errors     (stat_link_errors),
    .stat_link_active     (stat_link_active),
    .stat_discarding      (stat_discarding)
  );

  // Store buffer
  logic          sb_ready;
  logic          sb_head_read;
  logic [3:0]    sb_head_op;
  logic [11:0]   sb_head_tag;
  logic [45:0]   sb_head_addr;
  logic [63:0]   sb_head_be;
  logic          sb_data_read;
  logic          sb_data_half;
  logic [255:0]  sb_data;
  logic          sb_pop;

  store_buffer u_store_buffer (
    .clk             (core_clk_root),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .wslot_valid     (wslot_valid),
    .wslot_header    (wslot_header),
    .wslot_index     (wslot_index),
    .wslot_data      (wslot_data),
    .wslot_next_flit (wslot_next_flit),
    .verdict_valid   (verdict_valid),
    .verdict_good    (verdict_good),
    .sb_ready        (sb_ready),
    .sb_head_read    (sb_head_read),
    .sb_head_op      (sb_head_op),
    .sb_head_tag     (sb_head_tag),
    .sb_head_addr    (sb_head_addr),
    .sb_head_be      (sb_head_be),
    .sb_data_read    (sb_data_read),
    .sb_data_half    (sb_data_half),
    .sb_data         (sb_data),
    .sb_pop          (sb_pop)
  );

  // Request stream
  logic          fillreq_valid;
  logic          fillreq_ready;
  logic [127:0]  fillreq_data;
  logic          wthdr_valid;
  logic          wthdr_ready;
  logic [127:0]  wthdr_data;
  logic          east_reset_done;
  logic          east_open;
  logic          fetch_valid;
  logic [3:0]    fetch_line;
  logic [5:0]    fetch_sector;
  logic [11:0]   fetch_tag;
  logic [39:0]   fetch_page;
  logic          fetch_done;
  logic          fill_accepted;

  request_arbiter u_request_arbiter (
    .clk             (core_clk_root),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_data        (req_data),
    .fillreq_valid   (fillreq_valid),
    .fillreq_ready   (fillreq_ready),
    .fill_accepted   (fill_accepted),
    .fillreq_data    (fillreq_data),
    .rmsg_valid      (rmsg_valid),
    .rmsg_data       (rmsg_data),
    .wthdr_valid     (wthdr_valid),
    .wthdr_ready     (wthdr_ready),
    .wthdr_data      (wthdr_data),
    .east_reset_done (east_reset_done),
    .east_open       (east_open),
    .link_req_credit (link_req_credit),
    .fetch_valid     (fetch_valid),
    .fetch_line      (fetch_line),
    .fetch_sector    (fetch_sector),
    .fetch_tag       (fetch_tag),
    .fetch_page      (fetch_page),
    .fetch_done      (fetch_done)
  );

  // Merge, eviction and banks
  logic          cfg_flush;
  logic [15:0]   cfg_age_limit;
  logic [15:0]   cfg_idle_interval;
  logic          stat_flush_busy;
  logic [4:0]    stat_lines_valid;
  logic [31:0]   stat_evictions;
  logic [31:0]   stat_stores;

  wcb_core u_wcb (
    .clk               (core_clk_root),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .fill_valid        (fill_valid),
    .fill_ready        (fill_ready),
    .fill_kind         (fill_kind),
    .fill_line         (fill_line),
    .fill_gen          (fill_gen),
    .fill_sector       (fill_sector),
    .fill_half         (fill_half),
    .fill_data         (fill_data),
    .evict_valid       (evict_valid),
    .evict_ready       (evict_ready),
    .evict_kind        (evict_kind),
    .evict_page        (evict_page),
    .evict_beat        (evict_beat),
    .evict_data        (evict_data),
    .evict_strb        (evict_strb),
    .evict_tag         (evict_tag),
    .evict_poison      (evict_poison),
    .evict_last        (evict_last),
    .sb_ready          (sb_ready),
    .sb_head_read      (sb_head_read),
    .sb_head_op        (sb_head_op),
    .sb_head_tag       (sb_head_tag),
    .sb_head_addr      (sb_head_addr),
    .sb_head_be        (sb_head_be),
    .sb_data_read      (sb_data_read),
    .sb_data_half      (sb_data_half),
    .sb_data           (sb_data),
    .sb_pop            (sb_pop),
    .fillreq_valid     (fillreq_valid),
    .fillreq_ready     (fillreq_ready),
    .fill_accepted     (fill_accepted),
    .fillreq_data      (fillreq_data),
    .wthdr_valid       (wthdr_valid),
    .wthdr_ready       (wthdr_ready),
    .wthdr_data        (wthdr_data),
    .east_reset_done   (east_reset_done),
    .east_open         (east_open),
    .fetch_valid       (fetch_valid),
    .fetch_line        (fetch_line),
    .fetch_sector      (fetch_sector),
    .fetch_tag         (fetch_tag),
    .fetch_page        (fetch_page),
    .fetch_done        (fetch_done),
    .hold_valid        (hold_valid),
    .hold_line         (hold_line),
    .hold_sector       (hold_sector),
    .hold_next_flit    (hold_next_flit),
    .verdict_valid     (verdict_valid),
    .verdict_good      (verdict_good),
    .ls_valid          (ls_valid),
    .ls_tag            (ls_tag),
    .ls_dirty          (ls_dirty),
    .ls_present        (ls_present),
    .ls_newer          (ls_newer),
    .link_store_credit (link_store_credit),
    .link_cpl_valid    (link_cpl_valid),
    .link_cpl_tag      (link_cpl_tag),
    .cfg_flush         (cfg_flush),
    .cfg_age_limit     (cfg_age_limit),
    .cfg_idle_interval (cfg_idle_interval),
    .stat_flush_busy   (stat_flush_busy),
    .stat_lines_valid  (stat_lines_valid),
    .stat_evictions    (stat_evictions),
    .stat_stores       (stat_stores)
  );

  // AHB slave and core registers
  logic          core_in_reset;
  logic          bridge_idle;
  logic          bridge_done;
  logic [31:0]   bridge_read_data;
  logic          bridge_start;
  logic          bridge_write;
  logic [9:0]    bridge_address;
  logic [15:0]   bridge_write_data;
  logic          access_valid;
  logic          access_write;
  logic [9:0]    access_address;
  logic [15:0]   access_write_data;
  logic [31:0]   access_read_data;

  ahb_slave u_ahb_slave (
    .hclk              (hclk_root),
    .hrst_n            (hrst_sync_n),
    .scan_en           (scan_en),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .core_in_reset     (core_in_reset),
    .bridge_idle       (bridge_idle),
    .bridge_done       (bridge_done),
    .bridge_read_data  (bridge_read_data),
    .bridge_start      (bridge_start),
    .bridge_write      (bridge_write),
    .bridge_address    (bridge_address),
    .bridge_write_data (bridge_write_data)
  );

  ahb_bridge u_ahb_bridge (
    .hclk              (hclk_root),
    .core_clk          (core_clk_root),
    .core_rst_n        (core_rst_sync_n),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .bridge_start      (bridge_start),
    .bridge_write      (bridge_write),
    .bridge_address    (bridge_address),
    .bridge_write_data (bridge_write_data),
    .bridge_idle       (bridge_idle),
    .bridge_done       (bridge_done),
    .bridge_read_data  (bridge_read_data),
    .core_in_reset     (core_in_reset),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data)
  );

  core_registers u_core_registers (
    .core_clk          (core_clk_root),
    .core_rst_n        (core_rst_sync_n),
    .scan_en           (scan_en),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data),
    .cfg_flush         (cfg_flush),
    .cfg_age_limit     (cfg_age_limit),
    .cfg_idle_interval (cfg_idle_interval),
    .cfg_prbs_en       (cfg_prbs_en),
    .stat_flush_busy   (stat_flush_busy),
    .stat_lines_valid  (stat_lines_valid),
    .stat_evictions    (stat_evictions),
    .stat_stores       (stat_stores),
    .stat_crc_errors   (stat_crc_errors),
    .stat_link_errors  (stat_link_errors),
    .stat_link_active  (stat_link_active),
    .stat_discarding   (stat_discarding),
    .stat_lane_lock    (lane_lock),
    .stat_prbs_errors  (lane_prbs_errors)
  );

  // Top scan chains, tied low until insertion
  assign scan_out[31:16] = '0;

endmodule
