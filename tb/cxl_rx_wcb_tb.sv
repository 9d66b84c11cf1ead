// Top-level testbench
module cxl_rx_wcb_tb;
  import wcb_reference::*;

  timeunit 1ns;
  timeprecision 1ps;

  // Register offsets
  localparam logic [31:0] REG_ID = 32'h00;
  localparam logic [31:0] REG_CONTROL = 32'h04;
  localparam logic [31:0] REG_PRBS_ENABLE = 32'h08;
  localparam logic [31:0] REG_AGE_LIMIT = 32'h0c;
  localparam logic [31:0] REG_IDLE_INTERVAL = 32'h10;
  localparam logic [31:0] REG_STATUS = 32'h14;
  localparam logic [31:0] REG_CRC_ERRORS = 32'h18;
  localparam logic [31:0] REG_LINK_ERRORS = 32'h1c;
  localparam logic [31:0] REG_EVICTIONS = 32'h20;
  localparam logic [31:0] REG_STORES = 32'h24;
  localparam logic [31:0] REG_PRBS_ERRORS = 32'h40;
  localparam logic [31:0] ID_VALUE = 32'h5743_0100;

  // Control flit kinds and the EIEOS block of the transmitter
  localparam logic [3:0] CONTROL_RETRY_REQ = 4'd1;
  localparam logic [3:0] CONTROL_RETRY_ACK = 4'd2;
  localparam logic [3:0] CONTROL_ACK = 4'd3;
  localparam logic [3:0] CONTROL_CREDIT = 4'd4;
  localparam int BLOCK_EIEOS = 3;
  localparam int BLOCK_SDS = 4;

  // Clocks and resets
  logic core_clk = 0;
  logic [7:0] rx_clk = '0;
  logic hclk = 0;
  logic scan_clk = 0;
  logic core_rst_n = 1;
  logic [7:0] rx_rst_n = '1;
  logic hrst_n = 1;
  bit clocks_running = 0;
  real core_period = 1.0;
  real rx_period = 1.0;
  real hclk_period = 4.0;
  real core_phase = 0.0;
  real rx_phase [8];

  // Design ports
  logic [255:0] pipe_rx_data;
  logic [7:0] pipe_rx_valid;
  logic fill_valid;
  logic fill_ready;
  logic fill_kind;
  logic [3:0] fill_line;
  logic [3:0] fill_gen;
  logic [5:0] fill_sector;
  logic fill_half;
  logic [255:0] fill_data;
  logic evict_valid;
  logic evict_ready;
  logic [1:0] evict_kind;
  logic [39:0] evict_page;
  logic [6:0] evict_beat;
  logic [255:0] evict_data;
  logic [31:0] evict_strb;
  logic [11:0] evict_tag;
  logic evict_poison;
  logic evict_last;
  logic req_valid;
  logic req_ready;
  logic [127:0] req_data;
  logic link_up;
  logic link_active;
  logic link_store_credit;
  logic link_req_credit;
  logic link_cpl_valid;
  logic [11:0] link_cpl_tag;
  logic link_err_valid;
  logic [2:0] link_err_kind;
  logic [9:0] link_err_seq;
  logic link_rx_retry_valid;
  logic [9:0] link_rx_retry_seq;
  logic link_rx_ack_valid;
  logic [9:0] link_rx_ack_seq;
  logic link_rx_credit_valid;
  logic [7:0] link_rx_credit_rsp;
  logic [7:0] link_rx_credit_data;
  logic [7:0] link_lane_lock;
  logic ahb_hsel;
  logic [31:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic ahb_hreadyout;
  logic ahb_hready;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  cxl_rx_wcb dut (
    .rx_clk              (rx_clk),
    .rx_rst_n            (rx_rst_n),
    .pipe_rx_data        (pipe_rx_data),
    .pipe_rx_valid       (pipe_rx_valid),
    .fill_valid          (fill_valid),
    .fill_ready          (fill_ready),
    .fill_kind           (fill_kind),
    .fill_line           (fill_line),
    .fill_gen            (fill_gen),
    .fill_sector         (fill_sector),
    .fill_half           (fill_half),
    .fill_data           (fill_data),
    .evict_valid         (evict_valid),
    .evict_ready         (evict_ready),
    .evict_kind          (evict_kind),
    .evict_page          (evict_page),
    .evict_beat          (evict_beat),
    .evict_data          (evict_data),
    .evict_strb          (evict_strb),
    .evict_tag           (evict_tag),
    .evict_poison        (evict_poison),
    .evict_last          (evict_last),
    .req_valid           (req_valid),
    .req_ready           (req_ready),
    .req_data            (req_data),
    .link_up             (link_up),
    .link_active         (link_active),
    .link_store_credit   (link_store_credit),
    .link_req_credit     (link_req_credit),
    .link_cpl_valid      (link_cpl_valid),
    .link_cpl_tag        (link_cpl_tag),
    .link_err_valid      (link_err_valid),
    .link_err_kind       (link_err_kind),
    .link_err_seq        (link_err_seq),
    .link_rx_retry_valid (link_rx_retry_valid),
    .link_rx_retry_seq   (link_rx_retry_seq),
    .link_rx_ack_valid   (link_rx_ack_valid),
    .link_rx_ack_seq     (link_rx_ack_seq),
    .link_rx_credit_valid(link_rx_credit_valid),
    .link_rx_credit_rsp  (link_rx_credit_rsp),
    .link_rx_credit_data (link_rx_credit_data),
    .link_lane_lock      (link_lane_lock),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hburst          (ahb_hburst),
    .ahb_hprot           (ahb_hprot),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .ahb_hrdata          (ahb_hrdata),
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .hclk                (hclk),
    .hrst_n              (hrst_n),
    .scan_clk            (scan_clk),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  link_transmitter transmitter (
    .rx_clk              (rx_clk),
    .core_clk            (core_clk),
    .pipe_rx_data        (pipe_rx_data),
    .pipe_rx_valid       (pipe_rx_valid),
    .link_up             (link_up),
    .link_active         (link_active),
    .link_store_credit   (link_store_credit),
    .link_req_credit     (link_req_credit),
    .link_err_valid      (link_err_valid),
    .link_err_kind       (link_err_kind),
    .link_err_seq        (link_err_seq),
    .link_rx_retry_valid (link_rx_retry_valid),
    .link_rx_retry_seq   (link_rx_retry_seq),
    .link_rx_ack_valid   (link_rx_ack_valid),
    .link_rx_ack_seq     (link_rx_ack_seq),
    .link_rx_credit_valid(link_rx_credit_valid),
    .link_rx_credit_rsp  (link_rx_credit_rsp),
    .link_rx_credit_data (link_rx_credit_data),
    .link_lane_lock      (link_lane_lock),
    .req_valid           (req_valid),
    .req_data            (req_data)
  );

  flash_model flash (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_mode  (scan_mode),
    .fill_valid (fill_valid),
    .fill_ready (fill_ready),
    .fill_kind  (fill_kind),
    .fill_line  (fill_line),
    .fill_gen   (fill_gen),
    .fill_sector(fill_sector),
    .fill_half  (fill_half),
    .fill_data  (fill_data),
    .evict_valid(evict_valid),
    .evict_ready(evict_ready),
    .evict_kind (evict_kind),
    .evict_page (evict_page),
    .evict_beat (evict_beat),
    .evict_data (evict_data),
    .evict_strb (evict_strb),
    .evict_tag  (evict_tag),
    .evict_poison(evict_poison),
    .evict_last (evict_last),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_data   (req_data)
  );

  ahb_master ahb (
    .hclk     (hclk),
    .hrst_n   (hrst_n),
    .hsel     (ahb_hsel),
    .haddr    (ahb_haddr),
    .htrans   (ahb_htrans),
    .hwrite   (ahb_hwrite),
    .hsize    (ahb_hsize),
    .hburst   (ahb_hburst),
    .hprot    (ahb_hprot),
    .hwdata   (ahb_hwdata),
    .hreadyout(ahb_hready),
    .hresp    (ahb_hresp),
    .hrdata   (ahb_hrdata)
  );

  // Bus HREADY
  // With the default slave on, the bus takes HREADY from this slave only in
  // its data phases, as an interconnect whose data-phase select is reset
  // with hrst_n, so HREADY is high in the first cycle after a bus reset.
  bit default_slave = 0;
  logic data_phase_here = 0;

  always @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) data_phase_here <= 0;
    else if (ahb_hready) data_phase_here <= ahb_hsel && ahb_htrans[1];
  end

  assign ahb_hready = (!default_slave || data_phase_here) ? ahb_hreadyout : 1'b1;

  // Clocks from absolute edge times, so an offset in ppm never drifts
  initial begin
    real edge_time;
    wait (clocks_running);
    edge_time = core_phase;
    forever begin
      #(edge_time - $realtime);
      core_clk = !core_clk;
      edge_time = edge_time + core_period / 2.0;
    end
  end

  // Lanes share one phase unless a run spreads them, which costs simulation time
  bit lane_phases = 0;

  initial begin
    real edge_time;
    wait (clocks_running);
    edge_time = rx_phase[0];
    while (!lane_phases) begin
      #(edge_time - $realtime);
      rx_clk = ~rx_clk;
      edge_time = edge_time + rx_period / 2.0;
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : rx_clocks
    initial begin
      real edge_time;
      wait (clocks_running);
      edge_time = rx_phase[lane];
      while (lane_phases) begin
        #(edge_time - $realtime);
        rx_clk[lane] = !rx_clk[lane];
        edge_time = edge_time + rx_period / 2.0;
      end
    end
  end

  initial begin
    real edge_time;
    wait (clocks_running);
    edge_time = 0.7;
    forever begin
      #(edge_time - $realtime);
      hclk = !hclk;
      edge_time = edge_time + hclk_period / 2.0;
    end
  end

  // Run settings
  string test_name = "workload";
  real period_ns = 1.0;
  int offset_ppm = 0;
  int seed = 1;
  int skew_bits = 64;
  longint cycle = 0;
  logic [11:0] next_tag = 12'h001;

  // Observed at the ports
  int partial_credit_returns = 0;
  int line_completed_reached = 0;
  int request_credit_returns = 0;
  longint last_progress_cycle = 0;
  longint credit_cycles [$];
  realtime core_reset_fall_time = 0;
  realtime core_reset_rise_time = 0;

  bit monitoring = 0;

  always @(posedge core_clk) begin
    cycle++;
    if (monitoring) begin
      if (link_cpl_valid) begin
        if (!link_store_credit) model.fail($sformatf("completion of tag %03h without its store credit", link_cpl_tag));
        model.complete_store(link_cpl_tag);
      end
      if (link_store_credit) begin
        credit_cycles.push_back(cycle);
        if (!link_cpl_valid) begin
          partial_credit_returns++;
          if (partial_credit_returns > flash.write_pairs)
            model.fail("store credit of a partial write returned before its data was accepted east");
        end
      end
      if (link_req_credit) begin
        request_credit_returns++;
        if (request_credit_returns > flash.reads_others_accepted)
          model.fail("request credit returned before its message was accepted");
      end
      if (link_cpl_valid || (req_valid && req_ready) || (evict_valid && evict_ready) || (fill_valid && fill_ready)
          || link_store_credit)
        last_progress_cycle = cycle;
      if (flash.edges_since_fall > 4 && (!flash.risen_since_fall || flash.edges_since_rise < 4)) begin
        if (link_active || link_store_credit || link_req_credit || link_cpl_valid || link_err_valid
            || link_rx_retry_valid || link_rx_ack_valid || link_rx_credit_valid)
          model.fail("link output active during core reset");
      end
    end
  end

  // Progress watchdog
  always @(posedge core_clk) begin
    if (cycle - last_progress_cycle > 20000 && clocks_running && !transmitter.idle()) begin
      abort_run("no progress at the east ports or credits for 20000 cycles");
    end
  end

  // Completions and LINE beats, for the eviction timing checks
  longint last_completion_cycle = 0;
  longint first_line_beat_cycle = -1;
  logic [39:0] watched_line_page = '0;

  always @(posedge core_clk) begin
    if (link_cpl_valid) last_completion_cycle = cycle;
    if (evict_valid && evict_ready && evict_kind == EVICT_LINE && evict_page == watched_line_page && evict_beat == 7'd0
        && first_line_beat_cycle < 0)
      first_line_beat_cycle = cycle;
  end

  // Messages
  function automatic logic [511:0] random_data();
    logic [511:0] data;
    for (int i = 0; i < 16; i++) data[32*i +: 32] = $urandom;
    return data;
  endfunction

  function automatic logic [39:0] page_number(int set, int index);
    logic [37:0] tag;
    tag = 38'(index) * 38'h0_9e37_79b1 ^ 38'h2a_5a5a_0000;
    return {tag, set[1:0]};
  endfunction

  function automatic logic [11:0] take_tag();
    logic [11:0] tag;
    tag = next_tag;
    next_tag = next_tag + 1;
    return tag;
  endfunction

  function automatic void send(logic [3:0] opcode, logic [39:0] page, int sector, logic [511:0] data,
                               logic [63:0] enables);
    message_t message;
    message.opcode = opcode;
    message.tag = take_tag();
    message.address = {page, sector[5:0]};
    message.enables = (opcode == OP_PARTIAL) ? enables : 64'd0;
    message.data = data;
    transmitter.queue_message(message);
  endfunction

  function automatic void store(logic [39:0] page, int sector);
    send(OP_STORE, page, sector, random_data(), '0);
  endfunction

  function automatic void read(logic [39:0] page, int sector);
    send(OP_READ, page, sector, '0, '0);
  endfunction

  function automatic void other(logic [39:0] page, int sector);
    logic [3:0] opcode;
    opcode = 4'(5 + $urandom_range(10));
    send(opcode, page, sector, '0, '0);
  endfunction

  function automatic void partial(logic [39:0] page, int sector);
    logic [63:0] enables;
    enables = {$urandom, $urandom};
    send(OP_PARTIAL, page, sector, random_data(), enables);
  endfunction

  function automatic void poisoned(logic [39:0] page, int sector);
    send(OP_POISONED, page, sector, random_data(), '0);
  endfunction

  // Waits
  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_sent();
    while (!transmitter.idle()) @(posedge core_clk);
  endtask

  task automatic wait_quiet();
    longint start;
    start = cycle;
    while (!transmitter.idle() || model.stores.size() > 0 || model.requests.size() > 0
           || model.read_data_pending.size() > 0 || model.partial_beats.size() > 0
           || !flash.drained()) begin
      @(posedge core_clk);
      if (cycle - start > 60000) begin
        abort_run($sformatf("traffic not finished after 60000 cycles: %0d stores, %0d requests, %0d partial writes open",
                            model.stores.size(), model.requests.size(), model.partial_beats.size()));
      end
    end
    cycles(20);
  endtask

  task automatic flush_all();
    logic [31:0] value;
    int polls;
    ahb.write(REG_CONTROL, 32'd1);
    polls = 0;
    do begin
      ahb.read(REG_CONTROL, value);
      polls++;
      if (polls > 20000) begin
        abort_run("CONTROL FLUSH never completes");
      end
    end while (value[0]);
    wait_quiet();
  endtask

  // Resets
  // Stores that complete in the three edges after the fall still count, so the
  // model drops the outstanding ones only at the fourth edge
  task automatic core_reset(real low_ns);
    core_reset_fall_time = $realtime;
    core_rst_n = 0;
    transmitter.link_down();
    fork
      begin
        int edges = 0;
        while (edges < 4) begin
          @(posedge core_clk);
          if ($realtime > core_reset_fall_time) edges++;
        end
        model.core_reset();
      end
    join_none
    #(low_ns);
    core_rst_n = 1;
    core_reset_rise_time = $realtime;
    repeat (5) @(posedge core_clk);
  endtask

  task automatic link_restart();
    while (!flash.east_open) @(posedge core_clk);
    $display("%0t: RESET answered by RESET_DONE", $realtime);
    transmitter.bring_up();
    partial_credit_returns = 0;
    request_credit_returns = 0;
    flash.write_pairs = 0;
    flash.reads_others_accepted = 0;
  endtask

  function automatic void report();
    $display("stores %0d sent, %0d completed; partial writes %0d; reads %0d with %0d data pairs; lines streamed %0d",
             model.stores_sent, model.stores_completed, model.partials_done, model.reads_done,
             model.read_data_checked, model.lines_streamed);
    $display("flits: %0d protocol, %0d replayed, %0d idle; retries %0d, retrains %0d; link errors crc %0d lock %0d lane reset %0d alignment %0d malformed %0d sequence %0d",
             transmitter.protocol_flits, transmitter.replayed_flits, transmitter.idle_flits, transmitter.retries,
             transmitter.retrains, transmitter.errors_by_kind[1], transmitter.errors_by_kind[2],
             transmitter.errors_by_kind[3], transmitter.errors_by_kind[4], transmitter.errors_by_kind[5],
             transmitter.errors_by_kind[6]);
    $display("payload words: %0d stored, %0d expected", 16 * model.stores_completed, 16 * model.stores_sent);
    $display("east side: %0d FILL, %0d fill beats of which %0d before RESET_DONE, %0d LINE, %0d READ, %0d FLUSH and %0d WRITE pairs",
             flash.fills, flash.fill_beats_sent, flash.stale_fill_beats, flash.lines_accepted, flash.read_pairs,
             flash.flush_pairs, flash.write_pairs);
    if (model_cases_done)
      $display("eviction starts one cycle after the store that completes the line: %0d", line_completed_reached);
  endfunction

  function automatic void abort_run(string reason);
    model.fail(reason);
    report();
    $display("BENCH FAIL: %0d errors", model.errors);
    $finish;
  endfunction

  // Flush and compare at the end of each test
  task automatic check_test_end(string name);
    logic [31:0] value;
    $display("%0t: test %s done, flushing and checking", $realtime, name);
    wait_quiet();
    flush_all();
    model.check_final();
    if (transmitter.store_credits != 32) model.fail($sformatf("store credits end at %0d", transmitter.store_credits));
    if (transmitter.request_credits != 16) model.fail($sformatf("request credits end at %0d", transmitter.request_credits));
    if (transmitter.expected_north_kind.size() != 0)
      model.fail($sformatf("%0d control flits never passed north", transmitter.expected_north_kind.size()));
    ahb.read(REG_STORES, value);
    if (value != 32'(model.stores_since_reset))
      model.fail($sformatf("STORES reads %0d, %0d stores completed since reset", value, model.stores_since_reset));
    ahb.read(REG_EVICTIONS, value);
    if (value != 32'(model.lines_since_reset))
      model.fail($sformatf("EVICTIONS reads %0d, %0d lines streamed since reset", value, model.lines_since_reset));
    ahb.expect_read(REG_STATUS, 32'h001f_07ff, 32'h0000_01ff);
    ahb.expect_read(REG_CRC_ERRORS, 32'h0000_ffff, 32'(transmitter.crc_errors_since_reset));
    ahb.expect_read(REG_LINK_ERRORS, 32'h0000_ffff, 32'(transmitter.errors_since_reset));
    if (name == "model_cases" && line_completed_reached < 1)
      model.fail("no trial completed a line in the cycle before its eviction started");
  endtask

  // Report at the end of a run
  task automatic finish_run();
    report();
`ifdef CREDIT_PROBE
    $display("owed request credits peaked at %0d, in cycle %0d", owed_peak, owed_peak_cycle);
`endif
    if (model.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", model.errors);
    $finish;
  endtask

  // Owed request credit peak
  // Build with CREDIT_PROBE defined to record it. Sign-off's builds leave the
  // probe out for the same reason as the deskew probe below.
`ifdef CREDIT_PROBE
  int owed_peak = 0;
  longint owed_peak_cycle = 0;

  always @(posedge core_clk) begin
    if (int'(dut.u_request_arbiter.credits_owed) > owed_peak) begin
      owed_peak = int'(dut.u_request_arbiter.credits_owed);
      owed_peak_cycle = cycle;
      $display("%0t: owed request credits reach %0d", $realtime, owed_peak);
    end
  end
`endif

  // Lane delay probe
  // Build with LANE_DELAY_PROBE defined to measure, for the watched words of
  // each read's flit, the core edges from the first edge after the PIPE word
  // to the earliest edge that can pop it (the edge after its push), and to
  // compare each read's measured latency with the one from the actual pop.
  // Words are found by their count of data words since the lane's last SDS.
  // Sign-off's builds leave the probe out, as they do the deskew probe.
`ifdef LANE_DELAY_PROBE
  logic [7:0] probe_pushed_data;
  logic [7:0] probe_pushed_sds;
  logic [7:0] probe_popped;
  logic [7:0] probe_popped_os;
  logic [7:0] probe_popped_sds;
  int push_epoch [8];
  longint push_count [8];
  int pop_epoch [8];
  longint pop_count [8];
  int push_delay_min = 1000;
  int push_delay_max = -1000;
  int window_min = 1000;
  int window_max = -1000;
  int probe_words = 0;

  assign probe_pushed_data = {dut.u_lane_7.deskew_pushed_data, dut.u_lane_6.deskew_pushed_data, dut.u_lane_5.deskew_pushed_data, dut.u_lane_4.deskew_pushed_data,
                              dut.u_lane_3.deskew_pushed_data, dut.u_lane_2.deskew_pushed_data, dut.u_lane_1.deskew_pushed_data, dut.u_lane_0.deskew_pushed_data};
  assign probe_pushed_sds = {dut.u_lane_7.deskew_pushed_sds, dut.u_lane_6.deskew_pushed_sds, dut.u_lane_5.deskew_pushed_sds, dut.u_lane_4.deskew_pushed_sds,
                             dut.u_lane_3.deskew_pushed_sds, dut.u_lane_2.deskew_pushed_sds, dut.u_lane_1.deskew_pushed_sds, dut.u_lane_0.deskew_pushed_sds};
  assign probe_popped = {dut.u_lane_7.deskew_valid, dut.u_lane_6.deskew_valid, dut.u_lane_5.deskew_valid, dut.u_lane_4.deskew_valid,
                         dut.u_lane_3.deskew_valid, dut.u_lane_2.deskew_valid, dut.u_lane_1.deskew_valid, dut.u_lane_0.deskew_valid};
  assign probe_popped_os = {dut.u_lane_7.deskew_os, dut.u_lane_6.deskew_os, dut.u_lane_5.deskew_os, dut.u_lane_4.deskew_os,
                            dut.u_lane_3.deskew_os, dut.u_lane_2.deskew_os, dut.u_lane_1.deskew_os, dut.u_lane_0.deskew_os};
  assign probe_popped_sds = {dut.u_lane_7.deskew_sds, dut.u_lane_6.deskew_sds, dut.u_lane_5.deskew_sds, dut.u_lane_4.deskew_sds,
                             dut.u_lane_3.deskew_sds, dut.u_lane_2.deskew_sds, dut.u_lane_1.deskew_sds, dut.u_lane_0.deskew_sds};

  initial begin
    for (int lane = 0; lane < 8; lane++) begin
      push_epoch[lane] = 0;
      push_count[lane] = 0;
      pop_epoch[lane] = 0;
      pop_count[lane] = 0;
    end
  end

  // Sample after every flop has settled
  always @(negedge core_clk) begin
    int delay;
    longint key;
    for (int lane = 0; lane < 8; lane++) begin
      // Record the last lane's pop of each data word
      if (probe_popped[lane] && probe_popped_sds[lane]) begin
        pop_epoch[lane]++;
        pop_count[lane] = 0;
      end else if (probe_popped[lane] && !probe_popped_os[lane]) begin
        key = (longint'(pop_epoch[lane]) << 32) + pop_count[lane];
        if (!transmitter.probe_pop_edge.exists(key) || transmitter.probe_pop_edge[key] < transmitter.core_cycle)
          transmitter.probe_pop_edge[key] = transmitter.core_cycle;
        pop_count[lane]++;
      end

      // Time each watched word from its PIPE word to the edge after its push
      if (probe_pushed_sds[lane]) begin
        push_epoch[lane]++;
        push_count[lane] = 0;
      end
      if (probe_pushed_data[lane]) begin
        while (transmitter.probe_index[lane].size() > 0
               && (transmitter.probe_epoch[lane][0] < push_epoch[lane]
                   || (transmitter.probe_epoch[lane][0] == push_epoch[lane]
                       && transmitter.probe_index[lane][0] < push_count[lane]))) begin
          void'(transmitter.probe_index[lane].pop_front());
          void'(transmitter.probe_epoch[lane].pop_front());
          void'(transmitter.probe_cycle[lane].pop_front());
        end
        if (transmitter.probe_index[lane].size() > 0 && transmitter.probe_epoch[lane][0] == push_epoch[lane]
            && transmitter.probe_index[lane][0] == push_count[lane]) begin
          delay = int'(transmitter.core_cycle - transmitter.probe_cycle[lane][0]);
          if (delay < push_delay_min) push_delay_min = delay;
          if (delay > push_delay_max) push_delay_max = delay;
          if (delay < window_min) window_min = delay;
          if (delay > window_max) window_max = delay;
          probe_words++;
          void'(transmitter.probe_index[lane].pop_front());
          void'(transmitter.probe_epoch[lane].pop_front());
          void'(transmitter.probe_cycle[lane].pop_front());
        end
        push_count[lane]++;
      end
    end

    // Report every 2000 cycles, with lane 0's elastic buffer fill as each side sees it
    if (transmitter.core_cycle % 2000 == 0 && window_min < 1000) begin
      $display("%0t: earliest pops %0d to %0d edges after the PIPE word, lane 0 fill %0d read side, %0d write side",
               $realtime, window_min, window_max, dut.u_lane_0.u_elastic_buffer.u_read_control.fill,
               dut.u_lane_0.u_elastic_buffer.u_write_control.fill);
      window_min = 1000;
      window_max = -1000;
    end
  end

  final begin
    $display("lane delay probe: %0d words, earliest pop %0d to %0d edges after the PIPE word", probe_words,
             push_delay_min, push_delay_max);
    $display("lane delay probe: reads leave at most %0d cycles after the pop, at least %0d after the CRC word's, measured %0d to %0d above that",
             transmitter.probe_latency_max, transmitter.probe_latency_min_crc, transmitter.probe_excess_min,
             transmitter.probe_excess_max);
  end
`endif

  // Stop a run that floods errors
  always @(posedge core_clk) begin
    if (model.errors > 40) abort_run("more than 40 errors");
  end

  // Run watchdog
  initial begin
    int limit_us;
    limit_us = 150;
    void'($value$plusargs("limit_us=%d", limit_us));
    #(limit_us * 1000.0);
    abort_run($sformatf("watchdog: run longer than %0d us", limit_us));
  end

  // Bring-up
  task automatic start_clocks_and_link();
    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("offset_ppm=%d", offset_ppm));
    void'($value$plusargs("skew_bits=%d", skew_bits));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    core_period = period_ns;
    rx_period = 1.0;
    if (offset_ppm > 0) core_period = period_ns * (1.0 + offset_ppm * 1.0e-6);
    if (offset_ppm < 0) rx_period = 1.0 * (1.0 - offset_ppm * 1.0e-6);
    void'($value$plusargs("lane_phases=%d", lane_phases));
    for (int lane = 0; lane < 8; lane++) begin
      rx_phase[lane] = lane_phases ? 0.3 + 0.02 * $urandom_range(10) : 0.3;
      transmitter.lane_offset_bits[lane] = (lane * skew_bits) / 7 + $urandom_range(31);
    end
    rx_phase[0] = 0.3;
    rx_phase[7] = 0.3;
    transmitter.lane_offset_bits[7] = transmitter.lane_offset_bits[0] + skew_bits;
    transmitter.start_lanes();
    $display("test %s: core_clk %.6f ns, rx_clk %.6f ns, lane 7 behind lane 0 by %0d bits",
             test_name, core_period, rx_period, skew_bits);

    // Start in shift mode and assert every reset
    scan_mode = 1;
    clocks_running = 1;
    #1;
    hrst_n = 0;
    rx_rst_n = 8'h00;
    core_rst_n = 0;
    #4;

    // Pulse scan_clk four times, so every reset synchronizer flushes and every
    // synchronous reset acts, as a tester does before it leaves shift mode
    repeat (4) begin
      scan_clk = 1;
      #5;
      scan_clk = 0;
      #5;
    end

    // Leave shift mode while every reset is held
    #0.25;
    scan_mode = 0;
    #19.75;
    hrst_n = 1;
    rx_rst_n = 8'hff;
    #15.3;
    core_rst_n = 1;
    core_reset_rise_time = $realtime;
    repeat (6) @(posedge core_clk);
    monitoring = 1;
    transmitter.monitoring = 1;
    link_restart();
    ahb.expect_read(REG_ID, '1, ID_VALUE);
  endtask

  // Tests of one run
  // A comma-separated list runs its tests one after another on the same link,
  // each with its own end checks.
  string test_names [$];
  bit model_cases_done = 0;

  function automatic void split_test_names();
    int start;
    start = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        if (i > start) test_names.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  task automatic run_test(string name);
    $display("%0t: test %s starts", $realtime, name);
    case (name)
      "workload": test_workload();
      "acceptance": test_acceptance();
      "latency": test_latency();
      "link_errors": test_link_errors();
      "core_reset": test_core_reset();
      "ordering": test_ordering();
      "partial": test_partial();
      "holds": test_holds();
      "model_cases": test_model_cases();
      "owed_request_credits": test_owed_request_credits();
      "skp_errors": test_skp_errors();
      "deskew_fill": test_deskew_fill();
      "hand_over_gaps_short_skp": test_hand_over_gaps_short_skp();
      "rx_reset_dense_skp": test_rx_reset_dense_skp();
      "dense_skp_slow_line": test_dense_skp_slow_line();
      "lock_apart_dense_skp": test_lock_apart_dense_skp();
      "late_fill_answer": case_late_fill_answer();
      "age_limit_start": case_age_limit_start();
      "one_eviction_per_miss": case_one_eviction_per_miss();
      "lru_victim": case_lru_victim();
      "write_under_read_pressure": case_write_under_read_pressure();
      "line_under_read_pressure": case_line_under_read_pressure();
      default: model.fail($sformatf("unknown test %s", name));
    endcase
    if (name == "model_cases") model_cases_done = 1;
  endtask

  initial begin
    start_clocks_and_link();
    split_test_names();
    foreach (test_names[i]) begin
      if (i > 0) restore_settings();
      run_test(test_names[i]);
      check_test_end(test_names[i]);
    end
    finish_run();
  end

  // Random traffic over a working set of pages
  task automatic random_traffic(int duration, int pages, int read_percent, int other_percent, int partial_percent);
    longint stop;
    int choice;
    int index;
    logic [39:0] page;
    int sector [64];
    for (int i = 0; i < 64; i++) sector[i] = $urandom_range(63);
    stop = cycle + longint'(duration);
    while (cycle < stop) begin
      if (transmitter.pending.size() < 6) begin
        index = $urandom_range(pages - 1);
        page = page_number(index % 4, index / 4 + 100);
        choice = $urandom_range(99);
        if (choice < read_percent) read(page, $urandom_range(63));
        else if (choice < read_percent + other_percent) other(page, $urandom_range(63));
        else if (choice < read_percent + other_percent + partial_percent) begin
          if ($urandom_range(1) == 1) partial(page, $urandom_range(63));
          else poisoned(page, $urandom_range(63));
        end else begin
          store(page, sector[index]);
          sector[index] = (sector[index] + 1) % 64;
        end
      end
      @(posedge core_clk);
    end
  endtask

  // Register reset values, access rules and unmapped space
  task automatic check_registers();
    logic [31:0] value;
    bit error;
    ahb.expect_read(REG_CONTROL, '1, 32'd0);
    ahb.expect_read(REG_PRBS_ENABLE, '1, 32'd0);
    ahb.expect_read(REG_AGE_LIMIT, '1, 32'd0);
    ahb.expect_read(REG_IDLE_INTERVAL, '1, 32'd256);
    ahb.write(REG_AGE_LIMIT, 32'h0000_abcd);
    ahb.expect_read(REG_AGE_LIMIT, 32'h0000_ffff, 32'h0000_abcd);
    ahb.write(REG_AGE_LIMIT, 32'd0);
    ahb.write(REG_ID, 32'd0);
    ahb.expect_read(REG_ID, '1, ID_VALUE);
    ahb.write(32'h0000_0080, 32'hffff_ffff);
    ahb.expect_read(32'h0000_0080, '1, 32'd0);
    ahb.issue(0, REG_ID, 0, 3'd1);
    ahb.wait_idle();
    if (!ahb.results[ahb.results.size() - 1].error) model.fail("a 16-bit AHB read was not answered with ERROR");
    ahb.transfer(0, REG_STATUS, 0, value, error);
    if (error || value[7:0] != 8'hff || !value[8]) model.fail($sformatf("STATUS reads %08h after link-up", value));
  endtask

  // Sustained stores and reads, and the store rate under a backlog of hits
  task automatic test_workload();
    logic [39:0] victim_pages [5];
    logic [39:0] hit_pages [3];
    logic [39:0] page;
    logic [511:0] data;
    int first_credit;
    longint total;
    int intervals;
    real mean;

    check_registers();
    ahb.write(REG_IDLE_INTERVAL, 32'hffff);
    for (int i = 0; i < 5; i++) victim_pages[i] = page_number(0, i + 1);
    for (int i = 0; i < 3; i++) hit_pages[i] = page_number(i + 1, i + 1);
    for (int i = 0; i < 4; i++) store(victim_pages[i], 0);
    for (int i = 0; i < 3; i++) store(hit_pages[i], 0);
    wait_quiet();

    // Hold the victim's stream so the store to a fifth page of set 0 waits for a way
    $display("%0t: building a backlog of hits behind a store that waits for a way", $realtime);
    flash.hold_evict = 1;
    store(victim_pages[4], 0);
    for (int i = 0; i < 30; i++) begin
      page = hit_pages[i % 3];
      if (i == 9) begin
        data = random_data();
        send(OP_STORE, page, 5, data, '0);
        send(OP_STORE, page, 5, ~data, '0);
        i++;
      end else begin
        store(page, i);
      end
    end
    wait_sent();
    while (transmitter.outstanding_stores() < 31) begin
      @(posedge core_clk);
      if (flash.lines_accepted > 0) break;
    end
    cycles(200);
    if (transmitter.outstanding_stores() < 17) model.fail($sformatf("backlog only %0d stores", transmitter.outstanding_stores()));
    first_credit = credit_cycles.size();
    $display("%0t: releasing the stream with %0d stores outstanding", $realtime, transmitter.outstanding_stores());
    flash.hold_evict = 0;
    while (credit_cycles.size() < first_credit + 31) begin
      @(posedge core_clk);
    end

    // Average the gaps between hit credits 1 to 15, while at least 16 hits still wait
    total = 0;
    intervals = 0;
    for (int hit = 2; hit <= 15; hit++) begin
      total += credit_cycles[first_credit + hit] - credit_cycles[first_credit + hit - 1];
      intervals++;
    end
    mean = real'(total) / real'(intervals);
    $write("credit intervals under the backlog:");
    for (int i = first_credit + 1; i < first_credit + 31; i++) $write(" %0d", credit_cycles[i] - credit_cycles[i - 1]);
    $write("\n");
    $display("FIGURE cycles_per_store %.3f", mean);
    if (mean > 2.0) model.fail($sformatf("stores merge every %.3f cycles under a backlog of hits", mean));
    wait_quiet();

    // Store complementary data twice to one sector, then read it back
    $display("%0t: complementary stores to one sector and a read-back", $realtime);
    data = random_data();
    send(OP_STORE, hit_pages[0], 7, data, '0);
    send(OP_STORE, hit_pages[0], 7, ~data, '0);
    read(hit_pages[0], 7);
    wait_quiet();
    read(hit_pages[0], 7);
    wait_quiet();

    // Rewrite one page four times, reading each sector back after its store
    $display("%0t: rewriting one page four times with read-back", $realtime);
    ahb.write(REG_IDLE_INTERVAL, 32'd256);
    begin
      int lines_before;
      longint start;
      lines_before = flash.lines_accepted;
      start = cycle;
      page = page_number(2, 40);
      for (int round = 0; round < 4; round++) begin
        for (int sector = 0; sector < 64; sector++) begin
          store(page, sector);
          read(page, sector);
          while (transmitter.pending.size() > 8) @(posedge core_clk);
        end
      end
      wait_quiet();
      $display("rewrite: %0d stores in %0d cycles, %0d lines streamed", 256, cycle - start,
               flash.lines_accepted - lines_before);
      if (flash.lines_accepted - lines_before > 2)
        model.fail($sformatf("rewriting one page streamed %0d lines", flash.lines_accepted - lines_before));
    end

    // Run mixed traffic for the activity, with a few PIPE words marked invalid
    $display("%0t: mixed traffic", $realtime);
    transmitter.invalid_per_mille = 1;
    random_traffic(6000, 24, 20, 5, 5);
    transmitter.invalid_per_mille = 0;
  endtask

  // Lane skew and clock offset over 40,000 core cycles
  // Twelve pages, three a set, so a store to a streaming page always finds a
  // free way, and AGE_LIMIT evicts every line now and then
  task automatic test_acceptance();
    int duration;
    duration = 40000;
    void'($value$plusargs("cycles=%d", duration));
    ahb.write(REG_AGE_LIMIT, 32'd48);

    // Check scrambled traffic as PRBS31, so every lane's error count saturates
    ahb.write(REG_PRBS_ENABLE, 32'hff);

    // Send one invalid sync header in 40 data blocks on every lane, which never loses lock
    transmitter.sparse_bad_headers = 40;
    transmitter.empty_slot_percent = 3;
    random_traffic(duration, 12, 12, 4, 2);
    transmitter.empty_slot_percent = 0;
    transmitter.sparse_bad_headers = 0;
    ahb.write(REG_AGE_LIMIT, 32'd0);
    for (int lane = 0; lane < 8; lane++) ahb.expect_read(REG_PRBS_ERRORS + 32'(4 * lane), 32'h0000_ffff, 32'h0000_ffff);
    ahb.write(REG_PRBS_ENABLE, 32'h00);
    wait_quiet();
    if (model.stores_completed != model.stores_sent)
      model.fail($sformatf("%0d stores sent, %0d completed", model.stores_sent, model.stores_completed));
  endtask

  // Reads in every slot at every flit rotation
  task automatic test_latency();
    flash.buffer_depth = 1000;
    transmitter.skp_interval = 6;
    for (int i = 0; i < 8; i++) begin
      store(page_number(i % 4, 200 + i), i);
      store(page_number(i % 4, 200 + i), i + 8);
    end
    wait_quiet();
    transmitter.idle_gap_flits = 2;
    for (int round = 0; round < 12; round++) begin
      for (int i = 0; i < 16; i++) read(page_number(i % 4, 200 + (i % 8)), (i % 2 == 1) ? i : i + 8);
      if (round == 6) begin
        ahb.write(REG_CONTROL, 32'd1);
      end
      wait_quiet();
    end
    transmitter.idle_gap_flits = 0;
    $display("read latency: %0d reads measured, %0d in flits split by an ordered set, %0d to %0d from the CRC word",
             transmitter.latency_count, transmitter.latency_split_count, transmitter.latency_min_crc,
             transmitter.latency_max_crc);
    $display("FIGURE read_latency_max %0d", transmitter.latency_max);

    // Count every read from the CRC word with the same conversion: the edge that
    // loads the READ into req_* less the first core edge after the slowest lane's
    // PIPE word that ends the CRC, less the 21-edge lane delay. The figure covers
    // every read, split or not, and includes the cycles that word spends in the
    // elastic buffer above its working level and in the deskew FIFO while the
    // lanes wait for each other, which the specification's count from the pop
    // leaves out.
    $display("FIGURE read_latency_crc_max %0d", transmitter.latency_max_crc);
    if (transmitter.latency_count < 150) model.fail($sformatf("only %0d reads measured", transmitter.latency_count));
    if (transmitter.latency_failures > 0)
      model.fail($sformatf("%0d reads left more than 9 cycles after their last word", transmitter.latency_failures));
  endtask

  // Store backlog held by a set that waits for a way
  task automatic build_backlog(int set, int count, int first_index);
    flash.hold_evict = 1;
    for (int i = 0; i < 4; i++) store(page_number(set, first_index + i), 1);
    store(page_number(set, first_index + 4), 1);
    for (int i = 0; i < count - 1; i++) store(page_number((set + 1 + i % 3) % 4, first_index + 10), i);
    wait_sent();
    cycles(100);
  endtask

  // CRC errors, lost lanes, ordered sets in mid-stream and received control
  task automatic test_link_errors();
    int errors_before;

    transmitter.errors_expected = 1;
    $display("%0t: CRC error on the flit that carries the second half of a store", $realtime);
    transmitter.corrupt_continuation = 1;
    for (int i = 0; i < 20; i++) store(page_number(1, 300), i);
    wait_quiet();
    if (transmitter.errors_by_kind[1] == 0) model.fail("no CRC error reported for a corrupted flit");

    $display("%0t: EIEOS in mid-stream", $realtime);
    for (int i = 0; i < 20; i++) store(page_number(2, 301), i);
    transmitter.insert_ordered_set(BLOCK_EIEOS);
    for (int i = 0; i < 20; i++) read(page_number(2, 301), i);
    wait_quiet();

    $display("%0t: control flits while discarding", $realtime);
    transmitter.corrupt_next_protocol = 1;
    for (int i = 0; i < 10; i++) store(page_number(3, 302), i);
    while (transmitter.retry_pending == 0) @(posedge core_clk);
    transmitter.queue_control(CONTROL_RETRY_REQ, 10'd77, 8'd0, 8'd0, 1);
    transmitter.queue_control(CONTROL_ACK, 10'd123, 8'd0, 8'd0, 1);
    transmitter.queue_control(CONTROL_CREDIT, 10'd0, 8'd5, 8'd9, 1);
    transmitter.queue_control(CONTROL_ACK, 10'd55, 8'd0, 8'd0, 0);
    transmitter.queue_control(CONTROL_RETRY_ACK, 10'd999, 8'd0, 8'd0, 1);
    wait_quiet();
    if (transmitter.errors_by_kind[6] == 0) model.fail("a RETRY_ACK with the wrong sequence number gave no error 6");
    case_control_slot_positions();
    wait_quiet();

    $display("%0t: rx_rst_n[3] low for 100 ns under a store backlog", $realtime);
    build_backlog(0, 22, 310);
    errors_before = transmitter.errors_by_kind[3];
    rx_rst_n[3] = 0;
    #100;
    rx_rst_n[3] = 1;
    for (int i = 0; i < 10; i++) store(page_number(1, 320), i);
    cycles(300);
    flash.hold_evict = 0;
    wait_quiet();
    if (transmitter.errors_by_kind[3] == errors_before) model.fail("no lane reset error for rx_rst_n[3]");

    // Pulse lane 3's reset for one to three cycles, which ends it before its
    // elastic buffer's reset handshake has finished
    for (int width = 1; width <= 3; width++) begin
      $display("%0t: rx_rst_n[3] low for %0d rx_clk cycles in mid-traffic", $realtime, width);
      errors_before = transmitter.errors_by_kind[3];
      for (int i = 0; i < 10; i++) store(page_number(1, 321 + width), i);
      cycles(40);
      @(posedge rx_clk[3]);
      #0.2;
      rx_rst_n[3] = 0;
      #(width * rx_period);
      rx_rst_n[3] = 1;
      for (int i = 10; i < 20; i++) store(page_number(1, 321 + width), i);
      wait_quiet();
      if (transmitter.errors_by_kind[3] == errors_before)
        model.fail($sformatf("no lane reset error for a %0d-cycle pulse of rx_rst_n[3]", width));
    end

    $display("%0t: sync headers corrupted on lane 5 until lock drops", $realtime);
    errors_before = transmitter.errors_by_kind[2];
    for (int i = 0; i < 20; i++) store(page_number(2, 330), i);
    transmitter.corrupt_headers(5, 8);
    for (int i = 0; i < 20; i++) read(page_number(2, 330), i);
    wait_quiet();
    if (transmitter.errors_by_kind[2] == errors_before) model.fail("no block lock error for corrupted sync headers");
    case_framing_after_lane0_relock();

    // Break lock on every lane and keep one invalid sync header in every 31
    // blocks, so that no lane sees the 32 valid headers in a row that lock needs
    $display("%0t: one invalid sync header in every 31 blocks on every lane", $realtime);
    transmitter.header_error_period = 31;
    for (int lane = 0; lane < 8; lane++) transmitter.corrupt_headers(lane, 8);
    begin
      longint start;
      start = cycle;
      while (link_lane_lock != 8'h00 && cycle - start < 2000) @(posedge core_clk);
      if (link_lane_lock != 8'h00) model.fail($sformatf("lanes %02h keep block lock after 8 invalid sync headers", link_lane_lock));
      start = cycle;
      while (link_lane_lock == 8'h00 && cycle - start < 6000) @(posedge core_clk);
      if (link_lane_lock != 8'h00)
        model.fail($sformatf("lanes %02h gain block lock with an invalid sync header in every 31 blocks", link_lane_lock));
    end
    transmitter.header_error_period = 0;
    wait_quiet();

    $display("%0t: SKP ordered set sent as a data block on lane 1", $realtime);
    errors_before = transmitter.errors_by_kind[4];
    for (int i = 0; i < 20; i++) store(page_number(2, 332), i);
    transmitter.skp_as_data(1);
    for (int i = 0; i < 20; i++) read(page_number(2, 332), i);
    wait_quiet();

    // Wait up to 1000 cycles for the error, because the next SKP ordered set
    // can reach the aligner after the traffic has drained
    for (int i = 0; i < 1000 && transmitter.errors_by_kind[4] == errors_before; i++) @(posedge core_clk);
    wait_quiet();
    if (transmitter.errors_by_kind[4] == errors_before) model.fail("no lane alignment error for lanes that disagree");

    $display("%0t: data slot without a write", $realtime);
    errors_before = transmitter.errors_by_kind[5];
    transmitter.malform_next_protocol = 1;
    for (int i = 0; i < 12; i++) read(page_number(2, 332), i);
    for (int i = 0; i < 4; i++) store(page_number(2, 332), i);
    wait_quiet();
    if (transmitter.errors_by_kind[5] == errors_before) model.fail("no malformed flit error for a stray data slot");

    $display("%0t: PRBS checker on lane 2", $realtime);
    begin
      logic [31:0] errors_before_prbs;
      logic [31:0] errors_after_prbs;
      ahb.write(REG_PRBS_ENABLE, 32'h04);
      for (int i = 0; i < 20; i++) store(page_number(3, 340), i);
      wait_quiet();
      ahb.expect_read(REG_PRBS_ERRORS, 32'h0000_ffff, 32'd0);
      ahb.read(REG_PRBS_ERRORS + 32'd8, errors_before_prbs);
      if (errors_before_prbs == 0) model.fail("PRBS checker counts no errors on scrambled traffic");
      transmitter.send_prbs(2, 2000);
      cycles(300);
      ahb.read(REG_PRBS_ERRORS + 32'd8, errors_before_prbs);
      cycles(1200);
      ahb.read(REG_PRBS_ERRORS + 32'd8, errors_after_prbs);
      if (errors_after_prbs != errors_before_prbs && errors_after_prbs[15:0] != 16'hffff)
        model.fail($sformatf("PRBS checker counts %0d errors on a clean PRBS31 pattern", errors_after_prbs - errors_before_prbs));
      ahb.write(REG_PRBS_ENABLE, 32'h00);
      cycles(20);
      ahb.expect_read(REG_PRBS_ERRORS + 32'd8, 32'h0000_ffff, 32'd0);
      wait_quiet();

      // Enable lane 0's checker inside a clean pattern, so that it counts no error at all
      $display("%0t: PRBS checker on lane 0, with invalid PIPE words in the pattern", $realtime);
      transmitter.send_prbs(0, 3000);
      transmitter.invalid_per_mille = 5;
      cycles(200);
      ahb.write(REG_PRBS_ENABLE, 32'h01);
      cycles(1500);
      ahb.expect_read(REG_PRBS_ERRORS, 32'h0000_ffff, 32'd0);

      // Flip each bit position once, which the checker counts three times
      $display("%0t: 32 single-bit errors in lane 0's PRBS31 pattern", $realtime);
      transmitter.flip_prbs_bits(0, 32);
      cycles(300);
      ahb.expect_read(REG_PRBS_ERRORS, 32'h0000_ffff, 32'd96);
      ahb.write(REG_PRBS_ENABLE, 32'h00);
      transmitter.invalid_per_mille = 0;
      wait_quiet();
    end

    $display("%0t: random traffic with CRC errors and invalid PIPE words", $realtime);
    transmitter.invalid_per_mille = 1;
    for (int burst = 0; burst < 4; burst++) begin
      transmitter.corrupt_next_protocol = 1;
      random_traffic(800, 16, 20, 5, 5);
    end
    transmitter.invalid_per_mille = 0;
    wait_quiet();
    case_rejected_flits_full_buffer();
  endtask

  // Wait for a lane alignment error, since the SKP ordered set can follow the traffic
  task automatic wait_alignment_error(int lane, int errors_before, string cause);
    longint start;
    start = cycle;
    while (!transmitter.skp_bad_header_sent(lane) && cycle - start < 1000) @(posedge core_clk);
    while (transmitter.errors_by_kind[4] == errors_before && cycle - start < 2000) @(posedge core_clk);
    if (transmitter.errors_by_kind[4] == errors_before) model.fail($sformatf("no lane alignment error for %s", cause));
  endtask

  // Invalid sync headers on SKP ordered sets in mid-traffic
  // Each lane takes such a block as a data block, so the lanes disagree on
  // the ordered set and lose alignment. The link must realign and replay
  // after every one, with the run's skew and clock offset.
  task automatic test_skp_errors();
    int rounds;
    int lane;
    int errors_before;

    rounds = 3;
    void'($value$plusargs("rounds=%d", rounds));
    transmitter.errors_expected = 1;
    for (int round = 0; round < rounds; round++) begin
      lane = (1 + 3 * round) % 8;
      errors_before = transmitter.errors_by_kind[4];
      fork
        random_traffic(1500, 12, 20, 5, 5);
        begin
          cycles(300);
          $display("%0t: invalid sync header on the next SKP ordered set of lane %0d", $realtime, lane);
          transmitter.skp_bad_header(lane);
        end
      join

      wait_alignment_error(lane, errors_before,
                           $sformatf("an invalid sync header on lane %0d's SKP ordered set", lane));
      wait_quiet();
      $display("%0t: round %0d recovered, %0d retries so far", $realtime, round, transmitter.retries);
    end

    // Corrupt two SKP ordered sets in a row on one lane. The lanes pass the
    // first in step, and then wait at the second until the 16-cycle limit.
    // Send a SKP ordered set every 6 blocks, so that the second one comes
    // before the retraining EIEOS that reseeds the lane's descrambler.
    lane = 6;
    errors_before = transmitter.errors_by_kind[4];
    $display("%0t: invalid sync headers on the next two SKP ordered sets of lane %0d", $realtime, lane);
    transmitter.skp_interval = 6;
    fork
      random_traffic(1500, 12, 20, 5, 5);
      begin
        cycles(300);
        transmitter.skp_bad_header(lane);
        while (!transmitter.skp_bad_header_sent(lane)) @(posedge core_clk);
        transmitter.skp_bad_header(lane);
      end
    join
    wait_alignment_error(lane, errors_before,
                         $sformatf("invalid sync headers on lane %0d's SKP ordered sets", lane));
    cycles(200);
    transmitter.skp_interval = 37;
    wait_quiet();
    $display("%0t: two corrupted SKP ordered sets recovered, %0d retries so far", $realtime, transmitter.retries);

    // Lose a lane's words at the PHY
    case_hand_over_gaps();

    // Lose them again with dense SKP ordered sets and short retrainings
    case_hand_over_gaps(3, 1, 6, 1);

    // Reset a lane with a SKP ordered set every 2 and every 3 blocks
    case_rx_reset_dense_skp(2, 1);
    case_rx_reset_dense_skp(3, 1);
  endtask

  // Silence on a link with traffic owed
  // Every SKP ordered set, at most 37 blocks (151 words) apart, aligns the
  // lanes or ends a hunt that times out 16 cycles into its wait, which is a
  // link error. A retraining adds 48 quiet cycles and about 45 blocks before
  // the RETRY_ACK. A span of 1000 cycles with traffic owed and no flit taken
  // and no error therefore means that nothing will start a retry.
  localparam int SILENCE_LIMIT = 1000;
  bit silence_watching = 0;
  longint last_link_event = 0;

  always @(posedge core_clk) begin
    if (!silence_watching
        || link_err_valid || link_store_credit || link_req_credit || link_cpl_valid || link_rx_retry_valid
        || link_rx_ack_valid || link_rx_credit_valid
        || (transmitter.idle() && transmitter.outstanding_stores() == 0 && transmitter.request_credits == 16)) begin
      last_link_event = cycle;
    end else if (cycle - last_link_event > SILENCE_LIMIT) begin
      abort_run($sformatf("link silent for %0d cycles with traffic owed: no flit taken and no link error, so no retry starts (lanes locked %02h, %0d stores outstanding)",
                          SILENCE_LIMIT, link_lane_lock, transmitter.outstanding_stores()));
    end
  end

  // Lane 0's flit framing after it loses block lock
  // Lane 0 counts no words while it is out of lock, so its framing ends with
  // the lock and only the retraining SDS starts it again. Retraining is held
  // back, and after lane 0 locks again a wait at lane 6's second corrupted SKP
  // ordered set times out, which flushes the deskew FIFOs. An EIEOS then
  // reseeds every descrambler, so the lanes realign on intact blocks. Every
  // flit sent has a good CRC, and none may be reported as a CRC error.
  task automatic case_framing_after_lane0_relock();
    longint start;
    int crc_before;
    int alignment_before;

    $display("%0t: lane 0 loses block lock with retraining held, then a SKP wait times out", $realtime);
    transmitter.hold_retraining = 1;
    transmitter.corrupt_headers(0, 8);
    start = cycle;
    while (link_lane_lock[0] && cycle - start < 2000) @(posedge core_clk);
    if (link_lane_lock[0]) model.fail("lane 0 keeps block lock after 8 invalid sync headers");
    start = cycle;
    while (link_lane_lock != 8'hff && cycle - start < 3000) @(posedge core_clk);
    if (link_lane_lock != 8'hff) model.fail($sformatf("lanes %02h locked 3000 cycles after lane 0 lost lock", link_lane_lock));
    cycles(400);

    // Time out a wait at lane 6's SKP ordered sets and reseed the descramblers
    crc_before = transmitter.errors_by_kind[1];
    alignment_before = transmitter.errors_by_kind[4];
    transmitter.skp_bad_header(6);
    while (!transmitter.skp_bad_header_sent(6)) @(posedge core_clk);
    transmitter.skp_bad_header(6);
    while (!transmitter.skp_bad_header_sent(6)) @(posedge core_clk);
    transmitter.insert_ordered_set(BLOCK_EIEOS);
    start = cycle;
    while (transmitter.errors_by_kind[4] == alignment_before && cycle - start < 1000) @(posedge core_clk);
    if (transmitter.errors_by_kind[4] == alignment_before)
      model.fail("no lane alignment error for the wait at lane 6's corrupted SKP ordered sets");

    // Leave two SKP ordered sets to realign on, then retrain
    cycles(600);
    $display("%0t: %0d CRC errors after lane 0 locked again without an SDS", $realtime,
             transmitter.errors_by_kind[1] - crc_before);
    if (transmitter.errors_by_kind[1] != crc_before)
      model.fail($sformatf("%0d CRC errors reported with lane 0's framing lost and every flit sent intact",
                           transmitter.errors_by_kind[1] - crc_before));
    transmitter.hold_retraining = 0;
    wait_quiet();
  endtask

  // Control flits at each of the eight flit positions
  // Slots 1 to 3 carry other control slots, which must be ignored. Slot 0 lies
  // wholly in the flit's first word at four positions and straddles two words
  // at the other four, so sixteen flits in a row cover both shapes twice.
  task automatic case_control_slot_positions();
    longint       start;
    logic [543:0] flit;
    logic [3:0]   kind;
    logic [9:0]   seq;
    logic [15:0]  credits;

    $display("%0t: 16 control flits in a row, with other control slots in slots 1 to 3", $realtime);
    for (int i = 0; i < 16; i++) begin
      kind = (i % 3 == 0) ? CONTROL_ACK : (i % 3 == 1) ? CONTROL_RETRY_REQ : CONTROL_CREDIT;
      seq = 10'(300 + 37 * i);
      credits = {8'(16 + i), 8'(200 - i)};
      flit = transmitter.control_flit(kind, seq, credits[15:8], credits[7:0]);

      // Fill slots 1 to 3 with other kinds and values
      for (int slot = 1; slot < 4; slot++) begin
        flit[16 + 128 * slot +: 128] = {$urandom, $urandom, $urandom, $urandom};
        flit[16 + 128 * slot +: 4] = 4'(1 + (kind + slot) % 4);
        flit[16 + 128 * slot + 4 +: 10] = ~seq ^ 10'(slot);
      end
      transmitter.queue_raw_flit(transmitter.seal(flit));
      transmitter.expected_north_kind.push_back(int'(kind));
      transmitter.expected_north_value.push_back(int'({seq, credits}));
    end

    // Wait for every flit to pass north
    start = cycle;
    while (transmitter.expected_north_kind.size() > 0 && cycle - start < 2000) @(posedge core_clk);
    if (transmitter.expected_north_kind.size() > 0)
      model.fail($sformatf("%0d of 16 control flits with filled slots 1 to 3 never passed north",
                           transmitter.expected_north_kind.size()));
  endtask

  // Rejected flits while all 32 store-buffer entries hold waiting writes
  task automatic case_rejected_flits_full_buffer();
    longint start;
    int crc_before;
    int malformed_before;
    logic [39:0] page;
    logic [543:0] flit;

    transmitter.errors_expected = 1;
    flush_all();
    for (int variant = 0; variant < 3; variant++) begin

      // Hold a partial write at M1 for its FLUSH with evict_ready low, and 31
      // stores behind it, so the remote holds no store credit. Each flit below
      // must end in its link error and a replay, and change no entry.
      page = page_number(variant, 1000 + variant);
      store(page, 5);
      store(page, 6);
      wait_quiet();
      flash.hold_evict = 1;
      partial(page, 5);
      for (int i = 0; i < 31; i++) store(page_number((variant + 1 + i % 3) % 4, 1010 + variant), i);
      wait_sent();
      start = cycle;
      while (transmitter.outstanding_stores() < 32 && cycle - start < 2000) @(posedge core_clk);
      cycles(100);
      if (transmitter.outstanding_stores() != 32)
        model.fail($sformatf("rejected flit case %0d: %0d store credits held, not 32", variant,
                             transmitter.outstanding_stores()));

      // Build the flit
      flit = '0;
      flit[1:0] = 2'd1;
      if (variant == 0) begin
        $display("%0t: bad CRC on [data, data, OTHER header, empty] whose opcode 7 reads 3 (POISONED), 32 entries held",
                 $realtime);
        flit[9:2] = {2'd0, 2'd1, 2'd2, 2'd2};
        flit[16 +: 128] = {$urandom, $urandom, $urandom, $urandom};
        flit[144 +: 128] = {$urandom, $urandom, $urandom, $urandom};
        flit[272 +: 4] = 4'd7;
        flit[276 +: 12] = 12'h627;
        flit[288 +: 46] = {page_number(3, 1020), 6'd9};
        flit = transmitter.seal(flit);
        flit[274] = !flit[274];
      end else if (variant == 1) begin
        $display("%0t: bad CRC on [STORE header, data, data, data], 32 entries held", $realtime);
        flit[9:2] = {2'd2, 2'd2, 2'd2, 2'd1};
        flit[16 +: 4] = OP_STORE;
        flit[20 +: 12] = 12'h628;
        flit[32 +: 46] = {page_number(3, 1021), 6'd10};
        for (int bit_index = 144; bit_index < 528; bit_index += 32) flit[bit_index +: 32] = $urandom;
        flit = transmitter.seal(flit);
        flit[200] = !flit[200];
      end else begin
        $display("%0t: good CRC on [STORE header, reserved slot kind, empty, empty], 32 entries held", $realtime);
        flit[9:2] = {2'd0, 2'd0, 2'd3, 2'd1};
        flit[16 +: 4] = OP_STORE;
        flit[20 +: 12] = 12'h629;
        flit[32 +: 46] = {page_number(3, 1022), 6'd11};
        flit[144 +: 128] = {$urandom, $urandom, $urandom, $urandom};
        flit = transmitter.seal(flit);
      end

      // Send it and wait for its error
      crc_before = transmitter.errors_by_kind[1];
      malformed_before = transmitter.errors_by_kind[5];
      transmitter.queue_raw_flit(flit);
      start = cycle;
      while (transmitter.errors_by_kind[1] == crc_before && transmitter.errors_by_kind[5] == malformed_before
             && cycle - start < 1000) @(posedge core_clk);
      if (variant < 2 && transmitter.errors_by_kind[1] == crc_before)
        model.fail($sformatf("rejected flit case %0d: a flit with a bad CRC gave no error 1", variant));
      if (variant == 2 && transmitter.errors_by_kind[5] == malformed_before)
        model.fail("rejected flit case 2: a reserved slot kind gave no error 5");
      cycles(200);

      // Release the FLUSH and let every held write finish
      flash.hold_evict = 0;
      flush_all();
      $display("%0t: rejected flit case %0d done, %0d stores completed of %0d sent", $realtime, variant,
               model.stores_completed, model.stores_sent);
    end
  endtask

  // Hunts for block lock on standard training sets after an rx reset
  // Each hunt runs training sets on an error-free line, then an SDS and
  // framed blocks while the link is down, where a lane that locked on a
  // wrong boundary reads scrambled bits as sync headers and drops lock.
  // The last one brings the link up and carries traffic.
  logic [7:0] lock_seen = '0;
  bit lock_watching = 0;

  always @(posedge core_clk) begin
    if (lock_watching) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (lock_seen[lane] && !link_lane_lock[lane])
          model.fail($sformatf("lane %0d lost block lock on an error-free line, at cycle %0d", lane, cycle));
        lock_seen[lane] = lock_seen[lane] | link_lane_lock[lane];
      end
    end
  end

  task automatic case_standard_training();
    int hunts;
    int hunt_cycles;
    int errors_before [8];
    longint start;

    hunts = 6;
    hunt_cycles = 1500;
    $display("%0t: %0d hunts for block lock on TS1 ordered sets, EIEOS and SKP ordered sets", $realtime, hunts);
    wait_quiet();
    core_reset(30.0);
    transmitter.standard_training = 1;
    transmitter.restart_training();
    for (int hunt = 0; hunt < hunts; hunt++) begin
      lock_watching = 0;
      #(0.1 * $urandom_range(9));
      rx_rst_n = 8'h00;
      #20;
      rx_rst_n = 8'hff;
      cycles(20);
      lock_seen = '0;
      lock_watching = 1;
      start = cycle;
      while (link_lane_lock != 8'hff && cycle - start < hunt_cycles) @(posedge core_clk);
      if (link_lane_lock != 8'hff)
        model.fail($sformatf("hunt %0d: lanes %02h without block lock after %0d cycles of training sets", hunt,
                             link_lane_lock, hunt_cycles));
      while (cycle - start < hunt_cycles) @(posedge core_clk);
      if (hunt == hunts - 1) break;

      // Start framed blocks to show a lane locked off the boundary
      transmitter.insert_ordered_set(BLOCK_SDS);
      cycles(400);
      $display("%0t: hunt %0d done, lanes %02h locked", $realtime, hunt, link_lane_lock);
      transmitter.restart_training();
    end

    // Bring the link up on the training sets and carry traffic
    for (int kind = 0; kind < 8; kind++) errors_before[kind] = transmitter.errors_by_kind[kind];
    link_restart();
    for (int i = 0; i < 40; i++) store(page_number(i % 4, 1030), i);
    for (int i = 0; i < 20; i++) read(page_number(i % 4, 1030), i);
    wait_quiet();
    lock_watching = 0;
    transmitter.standard_training = 0;
    if (transmitter.errors_by_kind[2] != errors_before[2])
      model.fail($sformatf("%0d block lock errors after link-up on an error-free line",
                           transmitter.errors_by_kind[2] - errors_before[2]));
    for (int kind = 1; kind < 8; kind++) begin
      if (kind != 2 && transmitter.errors_by_kind[kind] != errors_before[kind])
        model.fail($sformatf("%0d link errors of kind %0d after link-up on an error-free line",
                             transmitter.errors_by_kind[kind] - errors_before[kind], kind));
    end
    $display("%0t: link up on training sets, %0d stores completed", $realtime, model.stores_completed);
  endtask

  // Gaps of 36 to 60 cycles in one lane's PHY hand-over
  // Every lane clock runs 5,600 ppm faster than the line, so a lane that
  // missed words takes about 180 cycles for each to catch up, and the lanes
  // stay too far apart to align for thousands of cycles. The remote retrains
  // on every lane error and replays on every CRC error.
  task automatic case_hand_over_gaps(int rounds = 2, int training_sets = 4,
                                     int skp_blocks = 37, bit any_lane = 0);
    int lane;
    int gap;
    int lag;
    longint catch_up_start;
    bit behind;

    transmitter.errors_expected = 1;
    transmitter.line_slow_ppm = 5600;
    transmitter.retrain_training_sets = training_sets;
    transmitter.skp_interval = skp_blocks;
    cycles(200);
    silence_watching = 1;
    for (int round = 0; round < rounds; round++) begin
      lane = any_lane ? $urandom_range(7) : (2 + 5 * round) % 8;
      gap = $urandom_range(36, 60);
      fork
        random_traffic(8000, 12, 20, 5, 5);
        begin
          cycles(300);
          $display("%0t: lane %0d's PHY hands over no word for %0d cycles", $realtime, lane, gap);
          transmitter.hand_over_gap(lane, gap);
        end
      join
      wait_quiet();
      $display("%0t: gap round %0d recovered, %0d retries, %0d retrains, lane %0d %0d words behind its line",
               $realtime, round, transmitter.retries, transmitter.retrains, lane, transmitter.line_words_waiting(lane));
    end

    // Keep the line slow until every lane has caught up, about 180 cycles a word
    lag = 0;
    for (int i = 0; i < 8; i++) begin
      if (transmitter.line_words_waiting(i) > lag) lag = transmitter.line_words_waiting(i);
    end
    catch_up_start = cycle;
    behind = lag > 0;
    while (behind) begin
      @(posedge core_clk);
      behind = 0;
      for (int i = 0; i < 8; i++) begin
        if (transmitter.line_words_waiting(i) > 0) behind = 1;
      end
      if (behind && cycle - catch_up_start > 200 * (lag + 1)) begin
        model.fail($sformatf("lanes still behind their line %0d cycles after the hand-over gaps, %0d words at the start",
                             cycle - catch_up_start, lag));
        behind = 0;
      end
    end
    $display("%0t: every lane caught up with its line in %0d cycles, %0d words behind at most",
             $realtime, cycle - catch_up_start, lag);
    silence_watching = 0;
    transmitter.line_slow_ppm = 0;
    transmitter.retrain_training_sets = 0;
    transmitter.skp_interval = 37;
  endtask

  // Hand-over gaps with a SKP ordered set every 6 blocks
  // Retrainings carry one training set, so a retraining's SDS and the SKP
  // ordered sets on either side of it lie closer together than the lag of
  // the lost lane, and a gap lands on any lane, lane 0 among them.
  task automatic test_hand_over_gaps_short_skp();
    case_hand_over_gaps(3, 1, 6, 1);
  endtask

  // A lane rx reset in mid-traffic with a SKP ordered set every block or two
  // The reset lane relocks and lags the others, and its lanes settle around
  // SKP ordered sets that come every 2 or 3 blocks. Each retraining's SDS
  // must find the lanes aligned again after a few tries.
  task automatic case_rx_reset_dense_skp(int skp_blocks = 2, int rounds = 2, int lane = -1);
    // Allow 8 retrainings a round, which leaves room for the reset's own and
    // a few more SDS that meet the lanes while the reset lane catches up.
    localparam int RETRAIN_LIMIT = 8;
    bit errors_expected_before;
    int skp_interval_before;
    int reset_lane;
    int width;
    int reset_errors_before;
    int retries_before;
    int retrains_before;
    bit quiet;

    errors_expected_before = transmitter.errors_expected;
    skp_interval_before = transmitter.skp_interval;
    transmitter.errors_expected = 1;
    transmitter.skp_interval = skp_blocks;
    cycles(200);
    silence_watching = 1;
    for (int round = 0; round < rounds; round++) begin
      reset_lane = (lane < 0) ? $urandom_range(7) : lane;
      width = $urandom_range(20, 100);
      reset_errors_before = transmitter.errors_by_kind[3];
      retries_before = transmitter.retries;
      retrains_before = transmitter.retrains;

      // Reset the lane in mid-traffic, stopping at a retraining storm
      quiet = 0;
      fork
        begin
          random_traffic(1500, 12, 20, 5, 5);
          wait_quiet();
          quiet = 1;
        end
        begin
          cycles(300);
          $display("%0t: rx_rst_n[%0d] low for %0d cycles, a SKP ordered set every %0d blocks", $realtime,
                   reset_lane, width, skp_blocks);
          @(posedge rx_clk[reset_lane]);
          #0.2;
          rx_rst_n[reset_lane] = 0;
          #(width * core_period);
          rx_rst_n[reset_lane] = 1;
          cycles(40);
          if (transmitter.errors_by_kind[3] == reset_errors_before)
            model.fail($sformatf("no lane reset error for the rx reset of lane %0d", reset_lane));
        end
        while (!quiet) begin
          @(posedge core_clk);
          if (transmitter.retrains - retrains_before > RETRAIN_LIMIT)
            abort_run($sformatf("round %0d: %0d retrains after the rx reset of lane %0d with a SKP ordered set every %0d blocks, %0d stores outstanding",
                                round, transmitter.retrains - retrains_before, reset_lane, skp_blocks,
                                transmitter.outstanding_stores()));
        end
      join
      $display("%0t: rx reset round %0d recovered, %0d retries and %0d retrains in the round, %0d and %0d so far",
               $realtime, round, transmitter.retries - retries_before, transmitter.retrains - retrains_before,
               transmitter.retries, transmitter.retrains);
    end
    silence_watching = 0;
    transmitter.skp_interval = skp_interval_before;
    transmitter.errors_expected = errors_expected_before;
  endtask

  // Lane rx resets with a SKP ordered set every 2 and every 3 blocks
  task automatic test_rx_reset_dense_skp();
    int skp_blocks;
    skp_blocks = 0;
    void'($value$plusargs("skp_blocks=%d", skp_blocks));
    if (skp_blocks > 0) begin
      case_rx_reset_dense_skp(skp_blocks);
    end else begin
      case_rx_reset_dense_skp(2);
      case_rx_reset_dense_skp(3);
    end
  endtask

  // A write whose data phase meets the fall of hrst_n
  // The master's write data register is reset with the bus, so the data
  // phase carries BAD0_0080h. The write is dropped or completed with its
  // own data.
  task automatic case_hrst_write_data();
    logic [31:0] value;
    int results_before;

    default_slave = 1;
    ahb.reset_loads_hwdata = 1;
    for (int low_cycles = 1; low_cycles <= 6; low_cycles++) begin
      $display("%0t: hrst_n low for %0d cycles after the address phase of a write of 7777h to AGE_LIMIT", $realtime,
               low_cycles);
      ahb.write(REG_AGE_LIMIT, 32'h0000_0300);
      ahb.wait_idle();
      results_before = ahb.results.size();
      @(negedge hclk);
      ahb.issue(1, REG_AGE_LIMIT, 32'h0000_7777, 3'd2);
      do @(negedge hclk);
      while (!(ahb_hsel && ahb_htrans == 2'b10 && ahb_hwrite && ahb_haddr == REG_AGE_LIMIT && ahb_hreadyout));
      @(posedge hclk);
      #0.4;
      hrst_n = 0;
      repeat (low_cycles) @(posedge hclk);
      #0.4;
      hrst_n = 1;
      repeat (8) @(posedge hclk);
      ahb.read(REG_AGE_LIMIT, value);
      if (value[15:0] != 16'h0300 && value[15:0] != 16'h7777)
        model.fail($sformatf("AGE_LIMIT reads %08h after a write of 7777h met hrst_n low for %0d cycles, not 0300h or 7777h: data from after the fall was committed",
                             value, low_cycles));
    end
    ahb.reset_loads_hwdata = 0;
    default_slave = 0;
    ahb.write(REG_AGE_LIMIT, 32'd0);
  endtask

  // An access in the first cycle after a one-cycle hrst_n pulse
  // A read of AGE_LIMIT waits on the core side when hrst_n falls. The read
  // of IDLE_INTERVAL that starts after the rise must get its own answer.
  task automatic case_hrst_short_pulse();
    int id;
    int index;
    longint start;

    default_slave = 1;
    for (int trial = 0; trial < 3; trial++) begin
      $display("%0t: hrst_n low for one cycle while a read of AGE_LIMIT waits, then a read of IDLE_INTERVAL",
               $realtime);
      ahb.write(REG_AGE_LIMIT, 32'h0000_0300);
      ahb.write(REG_IDLE_INTERVAL, 32'h0000_4000);
      ahb.wait_idle();
      @(negedge hclk);
      ahb.issue(0, REG_AGE_LIMIT, 0, 3'd2);
      do @(negedge hclk);
      while (!(ahb_hsel && ahb_htrans == 2'b10 && !ahb_hwrite && ahb_haddr == REG_AGE_LIMIT && ahb_hreadyout));
      repeat (2 + trial) @(posedge hclk);
      #0.4;
      hrst_n = 0;
      id = ahb.next_id;
      ahb.issue(0, REG_IDLE_INTERVAL, 0, 3'd2);
      @(posedge hclk);
      #0.4;
      hrst_n = 1;
      index = -1;
      start = cycle;
      while (index < 0 && cycle - start < 2000) begin
        @(posedge hclk);
        foreach (ahb.results[i]) if (ahb.results[i].request.id == id) index = i;
      end
      if (index < 0) model.fail("the read of IDLE_INTERVAL after the hrst_n pulse never completed");
      else if (ahb.results[index].dropped || ahb.results[index].error
               || ahb.results[index].read_data != 32'h0000_4000)
        model.fail($sformatf("the read of IDLE_INTERVAL after a one-cycle hrst_n pulse returns %08h%s, not 00004000h: the access in flight at the fall answered it",
                             ahb.results[index].read_data, ahb.results[index].error ? " with ERROR" : ""));
      ahb.wait_idle();
    end
    default_slave = 0;
    ahb.write(REG_AGE_LIMIT, 32'd0);
    ahb.write(REG_IDLE_INTERVAL, 32'd256);
  endtask

  // Deskew FIFO levels
  // Build with DESKEW_PROBE defined to watch them. Sign-off's builds leave the
  // probe out, because its bench may not reach inside the design and its
  // mutant builds flatten the lanes. A deskew FIFO takes no word while it is
  // full, not even in a cycle that pops it, so a full FIFO drops the next word
  // that its elastic buffer passes.
  bit deskew_watching = 0;

  // Deskew level bound of the dense SKP run
  // The lagging lane's FIFO holds about 4 words in flight, the leading lane's
  // the 6 words of the largest skew more, and an elastic buffer can add one
  // SKP word at a set, so no FIFO needs more than 12 words.
  localparam int DENSE_SKP_LEVEL_LIMIT = 12;
  int deskew_level_limit = 0;

`ifdef DESKEW_PROBE
  logic [7:0][5:0] deskew_levels;
  int deskew_peak [8];
  int deskew_full_cycles [8];
  bit deskew_overflowed = 0;

  assign deskew_levels = {dut.u_lane_7.deskew_level, dut.u_lane_6.deskew_level, dut.u_lane_5.deskew_level,
                          dut.u_lane_4.deskew_level, dut.u_lane_3.deskew_level, dut.u_lane_2.deskew_level,
                          dut.u_lane_1.deskew_level, dut.u_lane_0.deskew_level};

  always @(posedge core_clk) begin
    if (deskew_watching) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (int'(deskew_levels[lane]) > deskew_peak[lane]) deskew_peak[lane] = int'(deskew_levels[lane]);
        if (deskew_levels[lane] >= 6'd32) begin
          if (!deskew_overflowed)
            model.fail($sformatf("deskew FIFO overflow: lane %0d holds 32 of 32 words at cycle %0d, so it drops the next word",
                                 lane, cycle));
          deskew_overflowed = 1;
          deskew_full_cycles[lane]++;
        end
      end
    end
  end

  // Check the level bound of a run that sets one
  bit [7:0] deskew_limit_reported = '0;

  always @(posedge core_clk) begin
    if (deskew_watching && deskew_level_limit > 0) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (int'(deskew_levels[lane]) > deskew_level_limit && !deskew_limit_reported[lane]) begin
          model.fail($sformatf("lane %0d's deskew FIFO holds %0d words at cycle %0d, above the bound of %0d",
                               lane, deskew_levels[lane], cycle, deskew_level_limit));
          deskew_limit_reported[lane] = 1;
        end
      end
    end
  end

  // Record the wait count when the hunt ends before a timeout
  // Sample at the falling edge, after every flop has settled. A count of 16
  // is a timeout and is only reported.
  int hunt_end_wait = -1;
  logic previous_hunting = 0;
  logic [4:0] previous_wait_count = '0;

  always @(negedge core_clk) begin
    if (deskew_watching && previous_hunting && !dut.u_link.u_aligner.hunting && previous_wait_count != '0) begin
      $display("%0t: hunt ended at wait cycle %0d", $realtime, previous_wait_count);
      if (previous_wait_count < 5'd16) hunt_end_wait = int'(previous_wait_count);
    end
    previous_hunting = dut.u_link.u_aligner.hunting;
    previous_wait_count = dut.u_link.u_aligner.wait_count;
  end

  function automatic void clear_deskew_watch();
    hunt_end_wait = -1;
    deskew_overflowed = 0;
    for (int lane = 0; lane < 8; lane++) begin
      deskew_peak[lane] = 0;
      deskew_full_cycles[lane] = 0;
    end
  endfunction

  function automatic string deskew_summary();
    string text;
    text = "peak deskew levels by lane";
    for (int lane = 0; lane < 8; lane++) text = {text, $sformatf(" %0d", deskew_peak[lane])};
    text = {text, ", cycles full by lane"};
    for (int lane = 0; lane < 8; lane++) text = {text, $sformatf(" %0d", deskew_full_cycles[lane])};
    return text;
  endfunction

  function automatic int abandoned_wait();
    return hunt_end_wait;
  endfunction
`else
  function automatic void clear_deskew_watch();
  endfunction

  function automatic string deskew_summary();
    return "deskew levels not watched in this build";
  endfunction

  function automatic int abandoned_wait();
    return -1;
  endfunction
`endif

  // Corrupt one SKP ordered set on each lane of a list, in later sets in turn
  // Each next lane waits until every lane has passed the set before, so that
  // it takes the next set after the gap however the lanes are skewed.
  // Retraining is held until every lane has passed the last corrupted set. A
  // corrupted set that the aligner drops while the lanes settle raises no
  // error, and after the retraining EIEOS and SDS it would leave lane 0's flit
  // framing or its own lane's descrambler out of step, so that every later
  // flit fails its CRC and the retry never ends.
  task automatic corrupt_skp_sets(string lanes, int gap, string abandon = "", int abandon_lane = 0,
                                  int abandon_delay = 0);
    int lane;
    longint block;
    transmitter.hold_retraining = 1;
    for (int i = 0; i < lanes.len(); i++) begin
      lane = lanes[i] - "0";
      transmitter.skp_bad_header(lane);
      while (!transmitter.skp_bad_header_sent(lane)) @(posedge core_clk);
      block = transmitter.lane_next_block[lane] + longint'(gap * transmitter.skp_interval);
      $display("%0t: invalid sync header on lane %0d's SKP ordered set in block %0d", $realtime, lane,
               transmitter.lane_next_block[lane] - 1);
      if (i == lanes.len() - 1 && abandon != "") end_wait_early(abandon, abandon_lane, abandon_delay);
      while (transmitter.min_lane_block() < block) @(posedge core_clk);
    end
    transmitter.hold_retraining = 0;
  endtask

  // End the hunt inside the wait at the last corrupted set
  // The delay counts core cycles from the queueing of that set. The other
  // lanes start their 16-cycle wait about 31 cycles later, at the SKP
  // ordered set after it, and the lost lane leaves the hunt 8 to 15 cycles in.
  // The aligner sees the reset about 5 cycles after rx_rst_n falls, and the
  // loss of lock about 20 cycles after the headers are corrupted.
  task automatic end_wait_early(string abandon, int lane, int delay);
    cycles(delay);
    if (abandon == "reset") begin
      $display("%0t: rx_rst_n[%0d] low for 20 ns inside the wait", $realtime, lane);
      rx_rst_n[lane] = 0;
      #20;
      rx_rst_n[lane] = 1;
    end else begin
      $display("%0t: sync headers corrupted on lane %0d inside the wait, until it drops lock", $realtime, lane);
      transmitter.corrupt_headers(lane, 4);
    end
  endtask

  // Resets of one lane, each a set time after the lanes lock again
  // A reset of the lane that lags by the whole skew leaves the others to wait
  // for it at the next hunt, and settling then raises its FIFO to theirs, so
  // resets that come before the FIFOs drain at gearbox bubbles step every
  // deskew level up. The probe build fails the run when a FIFO fills.
  bit lane_resets_running = 0;

  task automatic reset_lane_repeatedly(int lane, int count, int gap, real width);
    longint start;
    int errors_before;
    for (int i = 0; i < count; i++) begin
      start = cycle;
      while (link_lane_lock != 8'hff && cycle - start < 3000) @(posedge core_clk);
      cycles(gap);
      $display("%0t: reset %0d of lane %0d, %0d cycles after lock, %s", $realtime, i, lane, gap, deskew_summary());
      clear_deskew_watch();
      errors_before = transmitter.errors_by_kind[3];

      // Start the pulse just after an rx_clk edge
      @(posedge rx_clk[lane]);
      #0.2;
      rx_rst_n[lane] = 0;
      #(width);
      rx_rst_n[lane] = 1;
      cycles(40);
      if (transmitter.errors_by_kind[3] == errors_before)
        model.fail($sformatf("no lane reset error for reset %0d of lane %0d", i, lane));
    end
    lane_resets_running = 0;
  endtask

  task automatic test_lane_resets(int count, int lane, int gap, real width);
    $display("%0t: %0d resets of lane %0d, %0d cycles after each lock, %.1f ns wide", $realtime, count, lane, gap, width);
    lane_resets_running = 1;
    fork
      while (lane_resets_running) random_traffic(200, 12, 20, 5, 5);
      reset_lane_repeatedly(lane, count, gap, width);
    join
    wait_quiet();
    $display("%0t: lane resets done, %0d retries, %0d retrains, %s", $realtime, transmitter.retries,
             transmitter.retrains, deskew_summary());
  endtask

  // Alignment timeouts close together at the deepest deskew FIFO levels
  // Every timeout raises all deskew FIFOs to the fullest one's level, which
  // then drains only at gearbox bubbles, so a second timeout or the next
  // wait at a SKP_END word starts from there. The leading lanes wait out the
  // whole limit when a lagging lane's set is corrupted, and wait again for the
  // skew at the next SKP_END word, so the test is run at the largest lane skew.
  task automatic test_deskew_fill();
    string patterns [$];
    string abandons [$];
    string pattern;
    string abandon;
    int gap;
    int errors_before;
    int lane_errors_before;
    int crc_errors_before;
    int errors;
    int expected;
    int reset_delay;
    int lock_delay;

    pattern = "";
    gap = 0;
    abandon = "";
    void'($value$plusargs("skp_lanes=%s", pattern));
    void'($value$plusargs("skp_gap=%d", gap));
    void'($value$plusargs("abandon=%s", abandon));
    reset_delay = 37;
    lock_delay = 22;
    void'($value$plusargs("reset_delay=%d", reset_delay));
    void'($value$plusargs("lock_delay=%d", lock_delay));
    if (pattern == "" && abandon == "") begin
      patterns = '{"66", "666", "070", "707", "7070", "66", "66"};
      abandons = '{"", "", "", "", "", "reset", "lock"};
    end else begin
      patterns = '{(pattern == "") ? "66" : pattern};
      abandons = '{abandon};
    end
    transmitter.errors_expected = 1;
    transmitter.skp_interval = 6;
    deskew_watching = 1;

    for (int round = 0; round < patterns.size(); round++) begin
      clear_deskew_watch();
      errors_before = transmitter.errors_by_kind[4];
      lane_errors_before = transmitter.errors_by_kind[2] + transmitter.errors_by_kind[3];
      crc_errors_before = transmitter.errors_by_kind[1];
      $display("%0t: round %0d, invalid sync headers on SKP ordered sets of lanes %s in turn, %0d sets apart%s",
               $realtime, round, patterns[round], gap + 1,
               (abandons[round] == "") ? "" : $sformatf(", and a lost lane (%s) inside the last wait", abandons[round]));
      fork
        random_traffic(1500, 12, 20, 5, 5);
        begin
          cycles(300);
          if (abandons[round] == "reset") corrupt_skp_sets(patterns[round], gap, "reset", 3, reset_delay);
          else if (abandons[round] == "lock") corrupt_skp_sets(patterns[round], gap, "lock", 2, lock_delay);
          else corrupt_skp_sets(patterns[round], gap);
        end
      join
      wait_alignment_error(patterns[round][0] - "0", errors_before,
                           $sformatf("invalid sync headers on the SKP ordered sets of lanes %s", patterns[round]));
      wait_quiet();

      // Count the round's alignment errors at the ports
      // Aligned lanes that disagree report one. Consecutive corrupted sets
      // give one in all, and sets with intact ones between them give one
      // each. Every wait that times out reports one more, aligned or not, so
      // the round allows up to one more for each corrupted set. A word that
      // a full deskew FIFO drops after the lanes realign gives more, at the
      // next SKP ordered set.
      errors = transmitter.errors_by_kind[4] - errors_before;
      expected = (gap == 0) ? 1 : patterns[round].len();
      $display("%0t: round %0d recovered, %0d alignment errors, %0d retries so far, %s", $realtime, round, errors,
               transmitter.retries, deskew_summary());
      if (errors < expected || errors > expected + patterns[round].len())
        model.fail($sformatf("round %0d: %0d lane alignment errors for invalid sync headers on lanes %s, %0d to %0d expected",
                             round, errors, patterns[round], expected, expected + patterns[round].len()));

      // Check the lost lane's own error and the flits after the retry
      // The lost lane's descrambler is reseeded at the end of its rx reset, or
      // held while it is out of lock, and lane 6 takes its corrupted SKP
      // ordered sets as data, so both stay out of step until the retraining
      // EIEOS. When the lanes realign at a SKP ordered set before that EIEOS
      // arrives, the flits taken in between fail their CRC, and the count
      // depends on the seed. Only CRC errors after the RETRY_ACK fail the
      // round. That flit follows the retraining SDS by skp_interval + 6
      // blocks, more than the receive latency. The probe build also checks
      // that the hunt ended inside the wait, 8 to 15 cycles in.
      if (abandons[round] != "") begin
        $display("%0t: round %0d, %0d lane errors, %0d CRC errors before the last RETRY_ACK and %0d after it, hunt ended at wait cycle %0d (-1 unless probed)",
                 $realtime, round, transmitter.errors_by_kind[2] + transmitter.errors_by_kind[3] - lane_errors_before,
                 transmitter.crc_errors_at_retry - crc_errors_before,
                 transmitter.errors_by_kind[1] - transmitter.crc_errors_at_retry, abandoned_wait());
        if (transmitter.errors_by_kind[2] + transmitter.errors_by_kind[3] == lane_errors_before)
          model.fail($sformatf("round %0d: no lock or lane reset error for the lost lane", round));
        if (transmitter.errors_by_kind[1] != transmitter.crc_errors_at_retry)
          model.fail($sformatf("round %0d: %0d CRC errors after the RETRY_ACK that follows the lost lane", round,
                               transmitter.errors_by_kind[1] - transmitter.crc_errors_at_retry));
`ifdef DESKEW_PROBE
        if (abandoned_wait() < 8 || abandoned_wait() > 15)
          model.fail($sformatf("round %0d: the hunt ended at wait cycle %0d, not 8 to 15", round, abandoned_wait()));
`endif
      end
    end

    // Run lane resets after the rounds when asked
    begin
      int reset_count;
      int reset_lane;
      int reset_gap;
      real reset_width;
      reset_count = 0;
      reset_lane = 7;
      reset_gap = 120;
      reset_width = 20.0;
      void'($value$plusargs("lane_resets=%d", reset_count));
      void'($value$plusargs("reset_lane=%d", reset_lane));
      void'($value$plusargs("reset_gap=%d", reset_gap));
      void'($value$plusargs("reset_width=%f", reset_width));
      if (reset_count > 0) test_lane_resets(reset_count, reset_lane, reset_gap, reset_width);
    end
    deskew_watching = 0;
    transmitter.skp_interval = 37;
  endtask

  // Dense SKP ordered sets on a line 5,600 ppm slower than core_clk
  // Each lane's elastic buffer repeats SKP words on its own, so the lanes
  // carry their repeated words at different sets and wait for each other at
  // SKP_END words. Those waits must not pile up in the deskew FIFOs. The
  // line model sends 4 to 20 SKP symbols a set, the same on every lane.
  // Only a DESKEW_PROBE build checks the levels, and sign-off's build checks
  // the link errors, retrainings and stores alone.
  task automatic test_dense_skp_slow_line();
    int duration;
    int data_blocks;
    int phases [$];
    int errors_before [8];
    int retrains_before;
    int stores_before;
    int new_errors;
    int random_lengths;
    longint phase_end;

    duration = 12000;
    data_blocks = 0;
    void'($value$plusargs("cycles=%d", duration));
    void'($value$plusargs("skp_data_blocks=%d", data_blocks));
    if (data_blocks > 0) phases = '{data_blocks};
    else phases = '{2, 1, 3};
    random_lengths = 1;
    void'($value$plusargs("skp_length_random=%d", random_lengths));
    transmitter.skp_length_random = random_lengths != 0;
    deskew_level_limit = DENSE_SKP_LEVEL_LIMIT;
    deskew_watching = 1;

    foreach (phases[phase]) begin
      for (int kind = 0; kind < 8; kind++) errors_before[kind] = transmitter.errors_by_kind[kind];
      retrains_before = transmitter.retrains;
      stores_before = model.stores_completed;
      clear_deskew_watch();
      transmitter.skp_interval = phases[phase] + 1;
      $display("%0t: phase %0d, a SKP ordered set after every %0d data blocks for %0d cycles", $realtime, phase,
               phases[phase], duration);

      // Run traffic and report the deskew peaks every 2000 cycles
      phase_end = cycle + longint'(duration);
      fork
        random_traffic(duration, 12, 20, 5, 0);
        while (cycle + 2000 <= phase_end) begin
          cycles(2000);
          $display("%0t: cycle %0d, %0d stores completed, %s", $realtime, cycle, model.stores_completed,
                   deskew_summary());
        end
      join
      wait_quiet();

      // Check the phase
      new_errors = 0;
      for (int kind = 0; kind < 8; kind++) new_errors += transmitter.errors_by_kind[kind] - errors_before[kind];
      $display("%0t: phase %0d done, %0d stores completed, %0d link errors, %0d retrains, %s", $realtime, phase,
               model.stores_completed - stores_before, new_errors, transmitter.retrains - retrains_before,
               deskew_summary());
      if (new_errors > 0)
        model.fail($sformatf("phase %0d: %0d link errors on an error-free line (crc %0d, alignment %0d)", phase,
                             new_errors, transmitter.errors_by_kind[1] - errors_before[1],
                             transmitter.errors_by_kind[4] - errors_before[4]));
      if (transmitter.retrains != retrains_before)
        model.fail($sformatf("phase %0d: %0d retrains on an error-free line", phase,
                             transmitter.retrains - retrains_before));
      if (model.stores_completed != model.stores_sent)
        model.fail($sformatf("phase %0d: %0d stores sent, %0d completed", phase, model.stores_sent,
                             model.stores_completed));
    end
    deskew_watching = 0;
    deskew_level_limit = 0;
    transmitter.skp_length_random = 0;
    transmitter.skp_interval = 37;
  endtask

  // Lock rise times at the top
  bit lock_timing = 0;
  longint lock_rise_cycle [8];

  always @(posedge core_clk) begin
    if (lock_timing) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (link_lane_lock[lane] && lock_rise_cycle[lane] < 0) lock_rise_cycle[lane] = cycle;
      end
    end
  end

  // Link-ups with one lane gaining block lock blocks after the others
  // Every lane is reset, and the lanes then lock on an EIEOS moved 0 or 1
  // blocks, with one lane on its own moved 2 to 4 blocks, so that it locks
  // about 8 to 16 cycles after the rest. SKP ordered sets come after every
  // second data block, so the others can meet the hunt at a set whose words
  // the late lane never delivers. Even rounds take the link down with a core
  // reset and train it again, and odd rounds reset the lanes with the link
  // up, which costs one lane reset error and one retraining. No other link
  // error may follow on an error-free line. Note that the link control
  // reports nothing while it is DOWN, so in the even rounds a hunt that
  // aligns the lanes one set apart stays hidden, and the lanes realign at the
  // SDS. Only the odd rounds show such a hunt at the ports.
  task automatic test_lock_apart_dense_skp();
    int link_ups;
    int most_delay;
    int late_lane;
    int delay [8];
    int errors_before [8];
    int retrains_before;
    int retrains_allowed;
    int stores_before;
    int new_errors;
    bit restart;
    string how;
    longint start;
    longint first_lock;
    longint last_lock;

    link_ups = 8;
    most_delay = 4;
    void'($value$plusargs("link_ups=%d", link_ups));
    void'($value$plusargs("lock_delay_blocks=%d", most_delay));
    transmitter.skp_interval = 3;
    random_traffic(500, 12, 20, 5, 0);
    wait_quiet();

    for (int round = 0; round < link_ups; round++) begin
      restart = round % 2 == 0;
      how = restart ? "after a core reset" : "after lane resets with the link up";
      late_lane = $urandom_range(7);
      for (int lane = 0; lane < 8; lane++) delay[lane] = $urandom_range(1);
      delay[late_lane] = $urandom_range(2, most_delay);
      $display("%0t: link-up %0d %s, lock delays in blocks %0d %0d %0d %0d %0d %0d %0d %0d", $realtime, round, how,
               delay[0], delay[1], delay[2], delay[3], delay[4], delay[5], delay[6], delay[7]);
      for (int kind = 0; kind < 8; kind++) errors_before[kind] = transmitter.errors_by_kind[kind];
      retrains_before = transmitter.retrains;
      stores_before = model.stores_completed;
      transmitter.errors_expected = 1;
      for (int lane = 0; lane < 8; lane++) lock_rise_cycle[lane] = -1;

      if (restart) begin
        // Take the link down and reset every lane inside the core reset
        retrains_allowed = 0;
        fork
          core_reset(60.0);
          begin
            #5;
            rx_rst_n = 8'h00;
            #20;
            for (int lane = 0; lane < 8; lane++) transmitter.delay_lock(lane, delay[lane]);
            rx_rst_n = 8'hff;
          end
        join
        transmitter.restart_training();
        for (int kind = 0; kind < 8; kind++) errors_before[kind] = transmitter.errors_by_kind[kind];
        transmitter.errors_expected = 0;
        lock_timing = 1;
        link_restart();
        lock_timing = 0;
      end else begin
        // Reset every lane in mid-traffic and wait for the lanes to lock again
        retrains_allowed = 1;
        fork
          random_traffic(800, 12, 20, 5, 0);
          begin
            cycles(200);
            @(posedge rx_clk[0]);
            #0.2;
            rx_rst_n = 8'h00;
            #20;
            for (int lane = 0; lane < 8; lane++) transmitter.delay_lock(lane, delay[lane]);
            rx_rst_n = 8'hff;
            lock_timing = 1;
            start = cycle;
            while (link_lane_lock != 8'hff && cycle - start < 3000) @(posedge core_clk);
            lock_timing = 0;
            for (int lane = 0; lane < 8; lane++) if (lock_rise_cycle[lane] < 0) lock_rise_cycle[lane] = cycle;
            if (link_lane_lock != 8'hff) model.fail($sformatf("link-up %0d: lanes %02h not locked", round, link_lane_lock));
            if (transmitter.errors_by_kind[3] == errors_before[3])
              model.fail($sformatf("link-up %0d: no lane reset error for the lane resets", round));
            for (int kind = 0; kind < 8; kind++) errors_before[kind] = transmitter.errors_by_kind[kind];
            transmitter.errors_expected = 0;
          end
        join
      end

      // Report how far apart the lanes locked
      first_lock = lock_rise_cycle[0];
      last_lock = lock_rise_cycle[0];
      for (int lane = 1; lane < 8; lane++) begin
        if (lock_rise_cycle[lane] < first_lock) first_lock = lock_rise_cycle[lane];
        if (lock_rise_cycle[lane] > last_lock) last_lock = lock_rise_cycle[lane];
      end
      $display("%0t: link-up %0d, lanes locked %0d cycles apart (%0d to %0d), lane %0d last", $realtime, round,
               last_lock - first_lock, first_lock, last_lock, late_lane);

      // Carry traffic and check the round
      random_traffic(1500, 12, 20, 5, 0);
      wait_quiet();
      new_errors = 0;
      for (int kind = 0; kind < 8; kind++) new_errors += transmitter.errors_by_kind[kind] - errors_before[kind];
      $display("%0t: link-up %0d done, %0d stores completed, %0d link errors after lock, %0d retrains", $realtime,
               round, model.stores_completed - stores_before, new_errors, transmitter.retrains - retrains_before);
      if (new_errors > 0)
        model.fail($sformatf("link-up %0d: %0d link errors after the lanes locked on an error-free line (alignment %0d)",
                             round, new_errors, transmitter.errors_by_kind[4] - errors_before[4]));
      if (transmitter.retrains - retrains_before != retrains_allowed)
        model.fail($sformatf("link-up %0d: %0d retrains, %0d expected", round, transmitter.retrains - retrains_before,
                             retrains_allowed));
      if (model.stores_completed != model.stores_sent)
        model.fail($sformatf("link-up %0d: %0d stores sent, %0d completed", round, model.stores_sent,
                             model.stores_completed));
    end
    transmitter.errors_expected = 0;
    transmitter.skp_interval = 37;
  endtask

  // Core register accesses in every hclk cycle around a core reset edge
  logic [31:0] last_idle_write = 32'd256;

  task automatic sweep_accesses(int count);
    for (int i = 0; i < count; i++) begin
      if (i % 3 == 0) ahb.issue(1, REG_IDLE_INTERVAL, 32'(16'h1000 + i), 3'd2);
      else if (i % 3 == 1) ahb.issue(0, REG_ID, 0, 3'd2);
      else ahb.issue(0, REG_IDLE_INTERVAL, 0, 3'd2);
    end
  endtask

  task automatic check_sweep(int first_result);
    for (int i = first_result; i < ahb.results.size(); i++) begin
      if (ahb.results[i].dropped) continue;
      if (ahb.results[i].issue_time > core_reset_fall_time + 3 * hclk_period
          && ahb.results[i].done_time < core_reset_rise_time && !ahb.results[i].error)
        model.fail($sformatf("AHB access to %02h during core reset was not answered with ERROR",
                             ahb.results[i].request.address));
      if (!ahb.results[i].error && !ahb.results[i].request.write && ahb.results[i].request.address == REG_ID
          && ahb.results[i].read_data != ID_VALUE)
        model.fail($sformatf("ID reads %08h", ahb.results[i].read_data));
      if (!ahb.results[i].error && ahb.results[i].request.write && ahb.results[i].done_time > core_reset_rise_time)
        last_idle_write = ahb.results[i].request.data;
    end
  endtask

  task automatic core_reset_with_sweep(real low_ns);
    int first_result;
    ahb.wait_idle();
    @(posedge hclk);
    first_result = ahb.results.size();
    last_idle_write = 32'd256;
    sweep_accesses(8 + int'(low_ns / hclk_period) + 10);
    repeat (2) @(posedge hclk);
    #(0.3 + 0.1 * $urandom_range(30));
    core_reset(low_ns);
    ahb.wait_idle();
    check_sweep(first_result);
  endtask

  task automatic test_core_reset();
    logic [31:0] value;

    transmitter.errors_expected = 1;
    $display("%0t: core reset under a backlog of 22 stores with a fill owed", $realtime);
    store(page_number(0, 400), 3);
    wait_quiet();
    flash.hold_fill = 1;
    build_backlog(0, 22, 401);
    cycles(200);
    flash.hold_req = 1;
    core_reset_with_sweep(30.0);
    flash.hold_fill = 0;
    cycles(30);
    flash.hold_req = 0;
    link_restart();
    if (flash.stale_fill_beats == 0) model.fail("no fill beat reached the block between core reset and RESET_DONE");
    flash.hold_evict = 0;
    ahb.expect_read(REG_IDLE_INTERVAL, '1, last_idle_write);
    store(page_number(0, 400), 5);
    transmitter.corrupt_next_protocol = 1;
    random_traffic(1500, 12, 20, 5, 5);
    wait_quiet();

    // Pulse core reset for 1 to 3 cycles at random phases
    for (int width = 1; width <= 3; width++) begin
      for (int trial = 0; trial < 2; trial++) begin
        $display("%0t: core reset pulse of %0d cycles", $realtime, width);
        random_traffic(300 + $urandom_range(200), 12, 20, 5, 5);
        #(0.05 * $urandom_range(19));
        core_reset_with_sweep(width * core_period);
        link_restart();
        ahb.expect_read(REG_IDLE_INTERVAL, '1, last_idle_write);
      end
    end
    random_traffic(800, 12, 20, 5, 5);
    wait_quiet();

    // Reset the hclk domain alone, with an access in its first cycle after release
    $display("%0t: hrst_n alone in mid-traffic", $realtime);
    ahb.write(REG_AGE_LIMIT, 32'h0000_3456);
    fork
      random_traffic(600, 12, 20, 5, 5);
      begin
        cycles(100);
        sweep_accesses(6);
        repeat (2) @(posedge hclk);
        #1.1;
        hrst_n = 0;
        repeat (4) @(posedge hclk);
        for (int i = 0; i < 3; i++) begin
          @(posedge hclk);
          if (!ahb_hreadyout) model.fail("ahb_hreadyout low during hrst_n");
        end
        #1.3;
        hrst_n = 1;
        ahb.read(REG_AGE_LIMIT, value);
        if (value != 32'h0000_3456) model.fail($sformatf("AGE_LIMIT reads %08h after hrst_n", value));
      end
    join
    ahb.write(REG_AGE_LIMIT, 32'd0);
    case_hrst_write_data();
    case_hrst_short_pulse();
    case_standard_training();
  endtask

  // Stores against fills, streams and way reuse
  task automatic test_ordering();
    logic [39:0] page;

    $display("%0t: store and fill beat to one sector at every offset", $realtime);
    flash.fill_ready_gap_percent = 30;
    for (int offset = 0; offset < 24; offset++) begin
      page = page_number(1, 500 + offset);
      store(page, 0);
      wait_quiet();
      flash.hold_fill = 1;
      ahb.write(REG_CONTROL, 32'd1);
      while (flash.fills == 0 || flash.fill_queue.size() == 0) @(posedge core_clk);
      for (int i = 0; i < 4; i++) store(page, 1 + offset / 2 + i);
      cycles(offset);
      flash.hold_fill = 0;
      flush_all();
      flash.fills = 0;
    end

    flash.fill_ready_gap_percent = 0;

    $display("%0t: evict_ready low over the last two beats, then a read of the last sector", $realtime);
    page = page_number(2, 520);
    for (int sector = 0; sector < 64; sector++) store(page, sector);
    wait_quiet();
    ahb.write(REG_CONTROL, 32'd1);
    while (!(evict_valid && evict_kind == EVICT_LINE && evict_beat == 7'd125)) @(posedge core_clk);
    flash.hold_evict = 1;
    cycles(4);
    read(page, 63);
    cycles(200);
    flash.hold_evict = 0;
    wait_quiet();
    flush_all();

    $display("%0t: evict, store again, evict again", $realtime);
    for (int round = 0; round < 3; round++) begin
      for (int sector = 0; sector < 8; sector++) store(page, sector * 3);
      ahb.write(REG_CONTROL, 32'd1);
      for (int sector = 0; sector < 8; sector++) store(page, sector * 3 + 1);
      flush_all();
    end

    $display("%0t: a fully dirty line is evicted after IDLE_INTERVAL without a FILL", $realtime);
    begin
      int lines_before;
      int fills_before;
      longint start;
      ahb.write(REG_IDLE_INTERVAL, 32'd100);
      page = page_number(3, 525);
      lines_before = flash.lines_accepted;
      fills_before = flash.fills;
      watched_line_page = page;
      first_line_beat_cycle = -1;
      for (int sector = 0; sector < 64; sector++) store(page, sector);
      wait_sent();
      start = cycle;
      while (flash.lines_accepted == lines_before && cycle - start < 2000) @(posedge core_clk);
      if (flash.lines_accepted == lines_before) model.fail("a fully dirty line was not evicted after IDLE_INTERVAL");
      if (flash.fills != fills_before) model.fail("a fully dirty line sent a FILL");

      // Count from the last completion, which comes at most a few cycles after the last store merged
      $display("first LINE beat %0d cycles after the last completion, IDLE_INTERVAL 100",
               first_line_beat_cycle - last_completion_cycle);
      if (first_line_beat_cycle - last_completion_cycle < 96)
        model.fail($sformatf("a fully dirty line streamed %0d cycles after its last store, before IDLE_INTERVAL",
                             first_line_beat_cycle - last_completion_cycle));
      ahb.write(REG_IDLE_INTERVAL, 32'd256);
      wait_quiet();

      $display("%0t: sixteen fully dirty lines stay while IDLE_INTERVAL has not passed", $realtime);
      flush_all();
      ahb.write(REG_IDLE_INTERVAL, 32'd2000);
      lines_before = flash.lines_accepted;
      for (int sector = 0; sector < 64; sector++) begin
        for (int line = 0; line < 16; line++) store(page_number(line % 4, 550 + line / 4), sector);
      end
      wait_sent();
      cycles(300);
      if (flash.lines_accepted != lines_before)
        model.fail($sformatf("%0d fully dirty lines streamed before IDLE_INTERVAL", flash.lines_accepted - lines_before));
      ahb.write(REG_IDLE_INTERVAL, 32'd256);
      flush_all();

      $display("%0t: AGE_LIMIT evicts a line that keeps taking stores", $realtime);
      ahb.write(REG_IDLE_INTERVAL, 32'hffff);
      ahb.write(REG_AGE_LIMIT, 32'd3);
      page = page_number(0, 526);
      lines_before = flash.lines_accepted;
      start = cycle;
      while (flash.lines_accepted == lines_before && cycle - start < 3000) begin
        if (transmitter.pending.size() < 2) store(page, $urandom_range(31));
        @(posedge core_clk);
      end
      if (flash.lines_accepted == lines_before) model.fail("AGE_LIMIT of 192 cycles evicted nothing in 3000 cycles");
      ahb.write(REG_AGE_LIMIT, 32'd0);
      ahb.write(REG_IDLE_INTERVAL, 32'd256);
      wait_quiet();
    end

    $display("%0t: a miss in a full set evicts its least recently used line", $realtime);
    begin
      logic [39:0] pages [5];
      int fills_before;
      longint start;
      flush_all();
      for (int i = 0; i < 5; i++) pages[i] = page_number(0, 570 + i);
      for (int i = 0; i < 4; i++) store(pages[i], 0);
      wait_quiet();
      store(pages[0], 1);
      wait_quiet();
      fills_before = flash.fills;
      store(pages[4], 0);
      start = cycle;
      while (flash.fills == fills_before && cycle - start < 2000) @(posedge core_clk);
      if (flash.fills == fills_before) model.fail("a store that misses in a full set started no eviction");
      else if (flash.fill_page != pages[1])
        model.fail($sformatf("the miss evicts page %010h, not the least recently used %010h", flash.fill_page, pages[1]));
      wait_quiet();
      flush_all();
    end

    $display("%0t: reads to dirty sectors of four lines against a 4-entry flash buffer", $realtime);
    flash.req_ready_percent = 30;
    flash.evict_ready_percent = 40;
    for (int line = 0; line < 4; line++) begin
      for (int sector = 0; sector < 4; sector++) store(page_number(line, 530 + line), sector);
    end
    for (int round = 0; round < 8; round++) begin
      for (int line = 0; line < 4; line++) read(page_number(line, 530 + line), round % 4);
      store(page_number(round % 4, 540 + round), 0);
    end
    wait_quiet();
    flash.req_ready_percent = 100;
    flash.evict_ready_percent = 100;

    // Spend all 16 request credits at once, four requests a flit, at varied
    // flit positions. This is the deepest legal backlog of reads waiting for
    // release behind their flits' CRCs.
    $display("%0t: bursts of sixteen reads and others on every request credit", $realtime);
    for (int round = 0; round < 12; round++) begin
      while (transmitter.request_credits < 16) @(posedge core_clk);
      for (int i = 0; i < 16; i++) begin
        page = page_number(i % 4, 530 + i % 4);
        if (i % 5 == 4) other(page, i);
        else read(page, (round + i) % 8);
      end
      cycles(round % 3);
      wait_quiet();
    end

    random_traffic(3000, 16, 25, 5, 0);
    wait_quiet();
    case_one_eviction_per_miss();
    case_age_limit_start();
  endtask

  // Partial and poisoned writes
  task automatic test_partial();
    logic [39:0] page;

    $display("%0t: partial and poisoned writes to dirty, present and absent sectors", $realtime);
    page = page_number(3, 600);
    for (int sector = 0; sector < 8; sector++) store(page, sector);
    wait_quiet();
    partial(page, 0);
    poisoned(page, 1);
    partial(page, 20);
    poisoned(page, 21);
    read(page, 0);
    read(page, 1);
    store(page, 0);
    partial(page, 0);
    read(page, 0);
    wait_quiet();
    flush_all();
    store(page, 2);
    wait_quiet();
    partial(page, 30);
    partial(page, 2);
    read(page, 30);
    flush_all();

    $display("%0t: partial write to a filling page", $realtime);
    page = page_number(1, 610);
    store(page, 4);
    wait_quiet();
    flash.hold_fill = 1;
    ahb.write(REG_CONTROL, 32'd1);
    while (flash.fill_queue.size() == 0) @(posedge core_clk);
    partial(page, 4);
    poisoned(page, 9);
    cycles(300);
    flash.hold_fill = 0;
    flush_all();

    // Each line fills 63 sectors when flushed, so the write meets it filling
    $display("%0t: partial write to each of the 16 lines while it fills", $realtime);
    begin
      int fills_before;
      for (int line = 0; line < 16; line++) store(page_number(line / 4, 620 + line % 4), 0);
      wait_quiet();
      fills_before = flash.fills;
      ahb.write(REG_CONTROL, 32'd1);
      for (int line = 0; line < 16; line++) begin
        while (flash.fills <= fills_before + line) @(posedge core_clk);
        partial(flash.fill_page, 9);
      end
      flush_all();
    end

    $display("%0t: partial write to a streaming page", $realtime);
    page = page_number(2, 611);
    for (int sector = 0; sector < 64; sector++) store(page, sector);
    wait_quiet();
    ahb.write(REG_CONTROL, 32'd1);
    while (!(evict_valid && evict_kind == EVICT_LINE)) @(posedge core_clk);
    flash.hold_evict = 1;
    partial(page, 7);
    store(page, 8);
    cycles(300);
    flash.hold_evict = 0;
    flush_all();

    $display("%0t: read of a dirty sector at eight distances behind a partial write to it", $realtime);
    page = page_number(0, 612);
    for (int sector = 0; sector < 24; sector++) store(page, sector);
    wait_quiet();
    for (int sector = 0; sector < 24; sector++) begin
      partial(page, sector);
      for (int i = 0; i < sector % 8; i++) other(page_number(1, 613), i);
      read(page, sector);
      wait_quiet();
    end
    flush_all();

    $display("%0t: partial write whose WRITE message waits behind a held message", $realtime);
    page = page_number(3, 614);
    flash.hold_req = 1;
    other(page_number(1, 613), 0);
    partial(page, 5);
    cycles(300);
    flash.hold_req = 0;
    wait_quiet();

    $display("%0t: mixed traffic with evict_ready low at random", $realtime);
    flash.evict_ready_percent = 50;
    random_traffic(3000, 12, 15, 5, 20);
    flash.evict_ready_percent = 100;
    wait_quiet();
    case_write_under_read_pressure();
    case_line_under_read_pressure();
  endtask

  // A dirty read holds its sector against later stores
  task automatic test_holds();
    logic [39:0] page;
    logic [511:0] data;

    $display("%0t: dirty read, then stores to that sector while req_ready is low", $realtime);
    page = page_number(0, 700);
    for (int sector = 0; sector < 4; sector++) store(page, sector);
    wait_quiet();
    flash.hold_req = 1;
    read(page, 2);
    data = random_data();
    send(OP_STORE, page, 2, data, '0);
    send(OP_STORE, page, 2, ~data, '0);
    store(page, 3);
    cycles(400);
    flash.hold_req = 0;
    wait_quiet();

    $display("%0t: dirty read held while its line is evicted and its set needs the way", $realtime);
    flash.hold_req = 1;
    read(page, 1);
    store(page, 1);
    ahb.write(REG_CONTROL, 32'd1);
    for (int i = 1; i < 5; i++) store(page_number(0, 700 + i), 0);
    cycles(600);
    flash.hold_req = 0;
    wait_quiet();
    flush_all();

    $display("%0t: dirty read whose flit fails its CRC", $realtime);
    for (int sector = 0; sector < 4; sector++) store(page, sector);
    wait_quiet();
    transmitter.errors_expected = 1;
    transmitter.corrupt_next_protocol = 1;
    read(page, 3);
    store(page, 3);
    read(page, 3);
    wait_quiet();
    transmitter.errors_expected = 0;

    // Five holds a round over sixteen rounds, so that some round's holds span
    // the end of the 16-entry hold table wherever it starts
    $display("%0t: sixteen rounds of five dirty reads held at req_*, then stores to their sectors", $realtime);
    page = page_number(1, 710);
    for (int sector = 0; sector < 5; sector++) store(page, sector);
    wait_quiet();
    for (int round = 0; round < 16; round++) begin
      int completed_before;
      flash.hold_req = 1;
      for (int sector = 0; sector < 5; sector++) read(page, sector);

      // Store the last read's sector first, so that a store that waits at a
      // held sector does not hide the stores behind it
      completed_before = model.stores_completed;
      for (int sector = 4; sector >= 0; sector--) store(page, sector);
      wait_sent();
      cycles(150);
      $display("round %0d: %0d of 5 stores completed while their reads waited", round,
               model.stores_completed - completed_before);
      if (model.stores_completed != completed_before)
        model.fail($sformatf("round %0d: a store passed a sector held by a dirty READ that is not yet accepted", round));
      flash.hold_req = 0;
      wait_quiet();
    end

    random_traffic(2000, 8, 40, 0, 5);
  endtask

  // East-side acceptances in order, a beat ahead of a message of the same cycle
  localparam int EAST_REQUEST = 4;

  typedef struct {
    longint cycle;
    int what;
    logic [39:0] page;
    logic [6:0] beat;
    logic [11:0] tag;
    logic [127:0] request;
    logic [255:0] data;
  } east_event_t;

  east_event_t east_log [$];
  bit east_logging = 0;
  string case_name = "";

  always @(posedge core_clk) begin
    east_event_t item;
    if (east_logging) begin
      if (evict_valid && evict_ready) begin
        item.cycle = cycle;
        item.what = int'(evict_kind);
        item.page = evict_page;
        item.beat = evict_beat;
        item.tag = evict_tag;
        item.request = '0;
        item.data = evict_data;
        east_log.push_back(item);
      end
      if (req_valid && req_ready) begin
        item.cycle = cycle;
        item.what = EAST_REQUEST;
        item.page = (req_data[3:0] == REQ_FILL) ? req_data[51:12] : req_data[61:22];
        item.beat = '0;
        item.tag = req_data[15:4];
        item.request = req_data;
        item.data = '0;
        east_log.push_back(item);
      end
    end
  end

  function automatic void start_case(string name);
    case_name = name;
    east_log.delete();
    east_logging = 1;
    $display("%0t: case %s", $realtime, name);
  endfunction

  function automatic void case_fail(string text);
    model.fail($sformatf("%s: %s", case_name, text));
  endfunction

  // First message of a kind for a page, by tag unless it is a FILL
  function automatic int find_request(logic [3:0] kind, logic [39:0] page, logic [11:0] tag);
    foreach (east_log[i]) begin
      if (east_log[i].what == EAST_REQUEST && east_log[i].request[3:0] == kind && east_log[i].page == page
          && (kind == REQ_FILL || east_log[i].tag == tag))
        return i;
    end
    return -1;
  endfunction

  // First beat of a kind, page and beat number
  function automatic int find_beat(logic [1:0] kind, logic [39:0] page, int beat_number);
    foreach (east_log[i]) begin
      if (east_log[i].what == int'(kind) && east_log[i].page == page && east_log[i].beat == 7'(beat_number))
        return i;
    end
    return -1;
  endfunction

  // Both halves of a READ pair, or of a sector in the last LINE stream of a page
  function automatic bit sector_data(logic [1:0] kind, logic [39:0] page, int sector, logic [11:0] tag,
                                     output logic [511:0] data);
    int low;
    int high;
    low = -1;
    high = -1;
    foreach (east_log[i]) begin
      if (east_log[i].what == int'(kind) && east_log[i].page == page && east_log[i].beat[6:1] == 6'(sector)
          && (kind != EVICT_READ || east_log[i].tag == tag)) begin
        if (east_log[i].beat[0]) high = i;
        else low = i;
      end
    end
    data = '0;
    if (low < 0 || high < 0) return 0;
    data = {east_log[high].data, east_log[low].data};
    return 1;
  endfunction

  function automatic int count_kind(int what);
    int count;
    count = 0;
    foreach (east_log[i]) begin
      if (east_log[i].what == what) count++;
    end
    return count;
  endfunction

  task automatic wait_line_end(logic [39:0] page, int limit);
    longint start;
    start = cycle;
    while (find_beat(EVICT_LINE, page, 127) < 0 && cycle - start < limit) @(posedge core_clk);
    if (find_beat(EVICT_LINE, page, 127) < 0) case_fail($sformatf("page %010h not streamed in %0d cycles", page, limit));
  endtask

  // A READ that met a partial write's FLUSH gets the store's data
  task automatic case_partial_flush_then_read();
    logic [39:0] page;
    logic [511:0] data;
    logic [511:0] partial_data;
    logic [63:0] enables;
    logic [511:0] returned;
    logic [11:0] read_tag;
    int read_index;
    int flush_index;

    start_case("partial_flush_then_read");
    page = page_number(0, 800);
    data = random_data();
    send(OP_STORE, page, 5, data, '0);
    store(page, 6);
    wait_quiet();

    // Hold the FLUSH beats while the read looks up the sector
    flash.hold_evict = 1;
    partial_data = random_data();
    enables = {$urandom, $urandom};
    send(OP_PARTIAL, page, 5, partial_data, enables);
    read_tag = next_tag;
    read(page, 5);
    wait_sent();
    cycles(300);
    flash.hold_evict = 0;
    wait_quiet();

    // Check the READ against the store and the merged data
    read_index = find_request(REQ_READ, page, read_tag);
    flush_index = find_beat(EVICT_FLUSH, page, 11);
    if (read_index < 0) begin
      case_fail("no READ message");
    end else if (east_log[read_index].request[69]) begin
      if (!sector_data(EVICT_READ, page, 5, read_tag, returned)) case_fail("dirty READ without its two beats");
      else if (returned != data && returned != merge_bytes(data, partial_data, enables))
        case_fail("READ data is neither the store's nor the merged data");
      else $display("READ dirty, returns the %s data", returned == data ? "store's" : "merged");
    end else if (flush_index < 0 || flush_index > read_index) begin
      case_fail("clean READ accepted east before the FLUSH of its sector");
    end
    flush_all();
  endtask

  // FLUSH, WRITE, then the FILL and the LINE beats of a page
  task automatic case_partial_flush_with_eviction();
    logic [39:0] page;
    int flush_index;
    int write_index;
    int fill_index;
    int line_index;

    start_case("partial_flush_with_eviction");
    page = page_number(1, 810);
    store(page, 9);
    store(page, 10);
    wait_quiet();

    // Request the flush while the partial write waits for its FLUSH
    flash.hold_evict = 1;
    partial(page, 9);
    wait_sent();
    cycles(100);
    ahb.write(REG_CONTROL, 32'd1);
    cycles(200);
    if (find_request(REQ_FILL, page, '0) >= 0) case_fail("FILL sent while the FLUSH beats wait");
    flash.hold_evict = 0;
    flush_all();

    // Check the order of acceptance
    flush_index = find_beat(EVICT_FLUSH, page, 19);
    write_index = find_beat(EVICT_WRITE, page, 18);
    fill_index = find_request(REQ_FILL, page, '0);
    line_index = find_beat(EVICT_LINE, page, 0);
    $display("east order: FLUSH %0d, WRITE %0d, FILL %0d, LINE %0d", flush_index, write_index, fill_index, line_index);
    if (flush_index < 0 || write_index < 0 || fill_index < 0 || line_index < 0)
      case_fail("FLUSH, WRITE, FILL or LINE missing");
    else if (!(flush_index < write_index && write_index < fill_index && fill_index < line_index))
      case_fail("east order is not FLUSH, WRITE, FILL, LINE");
    else if (!east_log[fill_index].request[52 + 9] || east_log[fill_index].request[52 + 10])
      case_fail($sformatf("FILL mask %016h lacks the written sector or holds the dirty one",
                          east_log[fill_index].request[115:52]));
  endtask

  // A dirty READ keeps its data against a later partial write and a flush
  task automatic case_dirty_read_then_partial_fill();
    logic [39:0] page;
    logic [511:0] data;
    logic [511:0] returned;
    logic [11:0] read_tag;
    int read_index;

    start_case("dirty_read_then_partial_fill");
    page = page_number(2, 820);
    data = random_data();
    send(OP_STORE, page, 12, data, '0);
    store(page, 13);
    wait_quiet();

    // Hold the READ on req_* behind a partial write and a flush
    flash.hold_req = 1;
    read_tag = next_tag;
    read(page, 12);
    partial(page, 12);
    wait_sent();
    cycles(50);
    ahb.write(REG_CONTROL, 32'd1);
    cycles(300);
    flash.hold_req = 0;
    flush_all();

    // Check the READ data
    read_index = find_request(REQ_READ, page, read_tag);
    if (read_index < 0) case_fail("no READ message");
    else if (!east_log[read_index].request[69]) case_fail("READ of a dirty sector reports it clean");
    else if (!sector_data(EVICT_READ, page, 12, read_tag, returned)) case_fail("dirty READ without its two beats");
    else if (returned != data) case_fail("READ data is not the store's");
  endtask

  // Dirty READs hold their request credits while evict_* stalls
  task automatic case_dirty_reads_evict_stalled();
    logic [39:0] page;
    int returns_before;
    int accepted;
    int returned;

    start_case("dirty_reads_evict_stalled");
    page = page_number(3, 830);
    for (int sector = 0; sector < 20; sector++) store(page, sector);
    wait_quiet();

    // Send twenty dirty reads with evict_ready low
    flash.hold_evict = 1;
    returns_before = request_credit_returns;
    for (int sector = 0; sector < 20; sector++) read(page, sector);
    cycles(600);
    accepted = count_kind(EAST_REQUEST);
    returned = request_credit_returns - returns_before;
    $display("evict_* stalled: %0d dirty READs accepted, %0d credits returned, %0d reads wait for a credit",
             accepted, returned, transmitter.pending.size());
    if (accepted == 0 || returned >= accepted) case_fail("dirty READs returned their credits while evict_* stalls");

    // Release and count the credits back
    flash.hold_evict = 0;
    wait_quiet();
    if (transmitter.request_credits != 16) case_fail($sformatf("request credits end at %0d", transmitter.request_credits));
    if (count_kind(EVICT_READ) != 40) case_fail($sformatf("%0d READ beats for 20 dirty reads", count_kind(EVICT_READ)));
    flush_all();
  endtask

  // Request credits that meet in one cycle
  // A READ or OTHER accepted in the cycle that a dirty read's fetch ends
  // returns one credit and owes the other. The dirty reads wait with
  // evict_ready low and the clean reads behind a low req_ready, so that on
  // release both kinds end together and the owed count builds up. The
  // remote's 16 credits bound it, because at most one fetch ends in three
  // cycles and every cycle without an acceptance or a fetch end pays one
  // back. Five dirty and 11 clean reads, released one cycle apart, owe 4.
  task automatic case_owed_request_credits();
    logic [39:0] dirty_page;
    logic [39:0] clean_page;
    int dirty_reads;
    int clean_reads;
    int returns_before;
    int accepted_before;
    int returned;
    int release_offset;

    dirty_reads = 5;
    clean_reads = 11;
    release_offset = 1;
    void'($value$plusargs("dirty_reads=%d", dirty_reads));
    void'($value$plusargs("release_offset=%d", release_offset));
    clean_reads = 16 - dirty_reads;
    start_case("owed_request_credits");
    dirty_page = page_number(2, 840);
    clean_page = page_number(1, 841);
    for (int sector = 0; sector < dirty_reads; sector++) store(dirty_page, sector);
    wait_quiet();

    // Hold the dirty reads' fetches behind evict_ready
    flash.buffer_depth = 1000;
    flash.hold_evict = 1;
    returns_before = request_credit_returns;
    accepted_before = flash.reads_others_accepted;
    for (int sector = 0; sector < dirty_reads; sector++) read(dirty_page, sector);
    wait_sent();
    while (flash.reads_others_accepted - accepted_before < dirty_reads) @(posedge core_clk);

    // Queue the clean reads behind req_ready
    flash.hold_req = 1;
    for (int sector = 0; sector < clean_reads; sector++) read(clean_page, sector);
    wait_sent();
    cycles(100);
    $display("%0t: %0d dirty reads wait for evict_ready, %0d clean reads for req_ready, %0d credits returned",
             $realtime, dirty_reads, clean_reads, request_credit_returns - returns_before);

    // Release both and count every credit back
    flash.hold_evict = 0;
    cycles(release_offset);
    flash.hold_req = 0;
    wait_quiet();
    returned = request_credit_returns - returns_before;
    $display("%0t: %0d request credits returned for %0d reads", $realtime, returned, dirty_reads + clean_reads);
    if (returned != dirty_reads + clean_reads)
      case_fail($sformatf("%0d request credits returned for %0d reads", returned, dirty_reads + clean_reads));
    if (transmitter.request_credits != 16) case_fail($sformatf("request credits end at %0d", transmitter.request_credits));
    if (count_kind(EVICT_READ) != 2 * dirty_reads)
      case_fail($sformatf("%0d READ beats for %0d dirty reads", count_kind(EVICT_READ), dirty_reads));
    flash.buffer_depth = 4;
    flush_all();
  endtask

  // A clean READ behind a later store's LINE stream may return either data
  task automatic case_read_clean_then_store_evict();
    logic [39:0] page;
    logic [511:0] data;
    logic [511:0] streamed;
    logic [11:0] read_tag;
    int read_index;
    int line_index;

    start_case("read_clean_then_store_evict");
    page = page_number(0, 840);
    for (int sector = 0; sector < 64; sector++) begin
      if (sector != 33) store(page, sector);
    end
    wait_quiet();

    // Hold the READ while a store completes the line and it streams
    flash.hold_req = 1;
    read_tag = next_tag;
    read(page, 33);
    data = random_data();
    send(OP_STORE, page, 33, data, '0);
    wait_sent();
    cycles(60);
    ahb.write(REG_CONTROL, 32'd1);
    wait_line_end(page, 3000);
    flash.hold_req = 0;
    flush_all();

    // Check the READ's state and the stream
    read_index = find_request(REQ_READ, page, read_tag);
    line_index = find_beat(EVICT_LINE, page, 127);
    if (read_index < 0) begin
      case_fail("no READ message");
    end else begin
      if (!east_log[read_index].request[66] || east_log[read_index].request[69] || east_log[read_index].request[70])
        case_fail($sformatf("READ of a clean sector reports hit %0d dirty %0d present %0d",
                            east_log[read_index].request[66], east_log[read_index].request[69],
                            east_log[read_index].request[70]));
      if (line_index < 0 || line_index > read_index) case_fail("the LINE stream did not pass the waiting READ");
    end
    if (!sector_data(EVICT_LINE, page, 33, '0, streamed) || streamed != data)
      case_fail("LINE stream lacks the store's data");
  endtask

  // A RESET_DONE owed from before a core reset opens nothing
  task automatic case_core_reset_during_reset_wait();
    logic [39:0] page;
    logic [11:0] read_tag;
    int stale_before;
    longint start;

    start_case("core_reset_during_reset_wait");
    flash.late_reset_done = 1;
    flash.reset_done_delay = 400;
    core_reset(30.0);
    while (!flash.reset_sent) @(posedge core_clk);
    cycles(50);

    // Reset again while RESET_DONE is owed, and keep the new RESET waiting
    $display("%0t: second core reset with RESET_DONE owed", $realtime);
    stale_before = flash.stale_reset_dones;
    flash.hold_req = 1;
    east_log.delete();
    core_reset(30.0);
    start = cycle;
    while (flash.stale_reset_dones == stale_before && cycle - start < 1000) @(posedge core_clk);
    if (flash.stale_reset_dones == stale_before) case_fail("the owed RESET_DONE was not taken before the new RESET");
    cycles(20);

    // Accept the RESET, answer it late, and send traffic meanwhile
    flash.reset_done_delay = 1500;
    flash.hold_req = 0;
    while (!flash.reset_sent) @(posedge core_clk);
    partial_credit_returns = 0;
    request_credit_returns = 0;
    flash.write_pairs = 0;
    flash.reads_others_accepted = 0;
    transmitter.bring_up();
    page = page_number(1, 850);
    for (int sector = 0; sector < 64; sector++) store(page, sector);
    read_tag = next_tag;
    read(page, 7);
    wait_sent();
    ahb.write(REG_CONTROL, 32'd1);
    start = cycle;
    while (!flash.east_open && cycle - start < 5000) @(posedge core_clk);
    if (!flash.east_open) case_fail("RESET_DONE never answered");
    $display("%0t: RESET_DONE taken, %0d items accepted east before it", $realtime, east_log.size());
    if (east_log.size() != 1 || east_log[0].what != EAST_REQUEST || east_log[0].request != 128'd15)
      case_fail("something other than one RESET left before RESET_DONE");
    flash.late_reset_done = 0;
    flash.reset_done_delay = 12;
    flush_all();
    if (find_request(REQ_READ, page, read_tag) < 0) case_fail("the READ sent while RESET_DONE was owed never left");
  endtask

  // A read of a streaming line's sector around its last beat
  task automatic case_read_hold_at_stream_end();
    logic [39:0] page;
    logic [511:0] data;
    logic [511:0] returned;
    logic [11:0] read_tag;
    int watch;
    longint emitted;
    int read_index;
    int line_index;
    int hits;
    int misses;
    int distance_low;
    int distance_high;

    start_case("read_hold_at_stream_end");
    ahb.write(REG_IDLE_INTERVAL, 32'd40);
    for (int i = 0; i < 3; i++) store(page_number(2, 860 + i), 20);
    wait_quiet();
    hits = 0;
    misses = 0;
    distance_low = 1000;
    distance_high = -1000;
    for (int offset = 24; offset <= 42; offset++) begin
      east_log.delete();

      // Fill a page of the full set, which streams after IDLE_INTERVAL
      page = page_number(2, 870 + offset);
      data = random_data();
      for (int sector = 0; sector < 64; sector++) begin
        if (sector == 20) send(OP_STORE, page, sector, data, '0);
        else store(page, sector);
      end
      wait_sent();
      flash.hold_line_page = page;
      flash.hold_last_line_beat = 1;
      while (!(evict_valid && evict_kind == EVICT_LINE && evict_page == page && evict_beat == 7'd127)) @(posedge core_clk);

      // Queue a store that waits for a way, then the read
      store(page_number(2, 900 + offset), 20);
      read_tag = next_tag;
      read(page, 20);
      watch = -1;
      while (watch < 0 || transmitter.watch_lanes[watch] != 8) begin
        @(posedge core_clk);
        foreach (transmitter.latency[i]) begin
          if (transmitter.latency[i].tag == read_tag) watch = transmitter.latency[i].slot_watch;
        end
      end
      emitted = transmitter.watch_cycle[watch];

      // Release the last beat a set number of cycles after the read's slot
      while (transmitter.core_cycle < emitted + offset) @(posedge core_clk);
      flash.hold_last_line_beat = 0;
      wait_quiet();
      read_index = find_request(REQ_READ, page, read_tag);
      line_index = find_beat(EVICT_LINE, page, 127);
      if (read_index < 0 || line_index < 0) begin
        case_fail("READ or last LINE beat missing");
        continue;
      end
      if (east_log[read_index].cycle - east_log[line_index].cycle < distance_low)
        distance_low = int'(east_log[read_index].cycle - east_log[line_index].cycle);
      if (east_log[read_index].cycle - east_log[line_index].cycle > distance_high)
        distance_high = int'(east_log[read_index].cycle - east_log[line_index].cycle);
      $display("release %0d cycles after the read's slot: READ %0d cycles after the last LINE beat, hit %0d",
               offset, east_log[read_index].cycle - east_log[line_index].cycle, east_log[read_index].request[66]);
      if (east_log[read_index].request[66]) begin
        hits++;
        if (!east_log[read_index].request[69]) case_fail("READ hits the streaming line but reports its sector clean");
        else if (!sector_data(EVICT_READ, page, 20, read_tag, returned)) case_fail("dirty READ without its two beats");
        else if (returned != data) case_fail($sformatf("READ data released %0d cycles after the slot is not the line's", offset));
      end else begin
        misses++;
        if (read_index < line_index) case_fail("READ misses before the line's last beat was accepted");
      end
    end
    $display("READ after the last LINE beat by %0d to %0d cycles: %0d hits, %0d misses", distance_low, distance_high,
             hits, misses);
    if (hits == 0 || misses == 0) case_fail("the releases did not fall on both sides of the lookup");
    ahb.write(REG_IDLE_INTERVAL, 32'd256);
    flush_all();
  endtask

  // Stores that complete a FILLING line before its FILL leaves
  task automatic case_stores_complete_filling_line();
    logic [39:0] page;
    logic [511:0] first_data;
    logic [511:0] second_data;
    logic [511:0] streamed;
    int fill_index;
    int line_index;
    int beats_before;
    longint release_cycle;

    start_case("stores_complete_filling_line");
    page = page_number(3, 940);
    for (int sector = 0; sector < 64; sector++) begin
      if (sector != 17 && sector != 41) store(page, sector);
    end
    wait_quiet();

    // Flush with req_ready low, then store the two missing sectors
    flash.hold_req = 1;
    ahb.write(REG_CONTROL, 32'd1);
    cycles(50);
    first_data = random_data();
    second_data = random_data();
    send(OP_STORE, page, 17, first_data, '0);
    send(OP_STORE, page, 41, second_data, '0);
    wait_sent();
    cycles(200);
    if (find_beat(EVICT_LINE, page, 0) >= 0) case_fail("line streams before its FILL is accepted");
    beats_before = flash.fill_beats_sent;
    release_cycle = cycle;
    flash.hold_req = 0;
    flush_all();

    // Check the FILL, its dropped beats and the stream
    fill_index = find_request(REQ_FILL, page, '0);
    line_index = find_beat(EVICT_LINE, page, 0);
    if (fill_index < 0 || line_index < 0) begin
      case_fail("FILL or LINE stream missing");
    end else begin
      $display("FILL accepted in cycle %0d, LINE beat 0 in cycle %0d, req_ready held until cycle %0d",
               east_log[fill_index].cycle, east_log[line_index].cycle, release_cycle);
      if (east_log[fill_index].request[115:52] != ((64'd1 << 17) | (64'd1 << 41)))
        case_fail($sformatf("FILL mask %016h", east_log[fill_index].request[115:52]));
      if (line_index < fill_index) case_fail("LINE stream accepted before the FILL");
    end
    if (flash.fill_beats_sent - beats_before != 4)
      case_fail($sformatf("%0d fill beats taken for two sectors", flash.fill_beats_sent - beats_before));
    if (!sector_data(EVICT_LINE, page, 17, '0, streamed) || streamed != first_data)
      case_fail("LINE sector 17 is not the store's data");
    if (!sector_data(EVICT_LINE, page, 41, '0, streamed) || streamed != second_data)
      case_fail("LINE sector 41 is not the store's data");
  endtask

  // Completion of one store
  logic [11:0] timed_tag = '0;
  longint timed_completion_cycle = -1;

  always @(posedge core_clk) begin
    if (link_cpl_valid && link_cpl_tag == timed_tag) timed_completion_cycle = cycle;
  end

  // A store completes a line around the cycle in which its eviction starts
  // The missing sector's store waits behind a store that a dirty READ holds
  // while req_ready is low, and req_ready rises one cycle later in each trial
  // after a flush requested from an hclk edge. A line that starts FILLING
  // takes a generation even when it sends no FILL, which shows only in the
  // FILL of a reference line evicted before and after each trial.
  task automatic case_line_completed_at_start();
    localparam int TRIALS = 10;
    localparam int RELEASE_OFFSET = 12;
    logic [39:0] page;
    logic [511:0] data [64];
    logic [511:0] streamed;
    logic [3:0] reference_generation [TRIALS + 1];
    logic [3:0] step;
    int fills [TRIALS];
    bit filling [TRIALS];
    longint lag [TRIALS];
    longint last_streaming_lag;
    string outcome;
    int missing;
    int held;
    int fill_index;
    int next_beat;
    longint base;

    start_case("line_completed_at_start");
    ahb.write(REG_IDLE_INTERVAL, 32'hffff);
    for (int trial = 0; trial <= TRIALS; trial++) begin

      // Evict a reference line alone and read its FILL generation
      east_log.delete();
      store(page_number(0, 950 + trial), 5);
      wait_quiet();
      flush_all();
      fill_index = find_request(REQ_FILL, page_number(0, 950 + trial), '0);
      if (fill_index < 0) case_fail($sformatf("trial %0d: no FILL for the reference line", trial));
      else reference_generation[trial] = east_log[fill_index].request[11:8];
      if (trial == TRIALS) break;

      // Store every sector but one
      page = page_number(3, 970 + trial);
      missing = (7 + 13 * trial) % 64;
      held = (missing + 32) % 64;
      for (int sector = 0; sector < 64; sector++) begin
        data[sector] = random_data();
        if (sector != missing) send(OP_STORE, page, sector, data[sector], '0);
      end
      wait_quiet();

      // Hold a store behind a dirty READ, and the missing sector's store behind it
      east_log.delete();
      flash.hold_req = 1;
      read(page, held);
      data[held] = random_data();
      send(OP_STORE, page, held, data[held], '0);
      timed_tag = next_tag;
      timed_completion_cycle = -1;
      send(OP_STORE, page, missing, data[missing], '0);
      wait_sent();
      cycles(60);

      // Request the flush and release the READ after the trial's delay
      // The sweep starts 12 cycles after the request, so that its trials
      // straddle the eviction start of a write that takes about nine hclk
      // cycles.
      @(posedge hclk);
      base = cycle;
      ahb.issue(1, REG_CONTROL, 32'd1, 3'd2);
      while (cycle < base + RELEASE_OFFSET + trial) @(posedge core_clk);
      flash.hold_req = 0;
      ahb.wait_idle();
      if (ahb.results[ahb.results.size() - 1].error) case_fail($sformatf("trial %0d: CONTROL write got ERROR", trial));
      wait_line_end(page, 3000);
      flush_all();
      lag[trial] = timed_completion_cycle - base;
      if (timed_completion_cycle < 0) case_fail($sformatf("trial %0d: the last store never completed", trial));

      // Check the FILLs and the streams of the page
      fills[trial] = 0;
      foreach (east_log[i]) begin
        if (east_log[i].what == EAST_REQUEST && east_log[i].request[3:0] == REQ_FILL && east_log[i].page == page) begin
          fills[trial]++;
          if (fills[trial] == 1 && east_log[i].request[115:52] != (64'd1 << missing))
            case_fail($sformatf("trial %0d: FILL mask %016h for a line that lacks sector %0d", trial,
                                east_log[i].request[115:52], missing));
        end
      end
      next_beat = 0;
      foreach (east_log[i]) begin
        if (east_log[i].what == EVICT_LINE && east_log[i].page == page) begin
          if (east_log[i].beat != 7'(next_beat % 128))
            case_fail($sformatf("trial %0d: LINE beat %0d where beat %0d was due", trial, east_log[i].beat,
                                next_beat % 128));
          next_beat++;
        end
      end
      if (next_beat == 0 || next_beat % 128 != 0) case_fail($sformatf("trial %0d: %0d LINE beats", trial, next_beat));
      for (int sector = 0; sector < 64; sector++) begin
        if (!sector_data(EVICT_LINE, page, sector, '0, streamed) || streamed != data[sector])
          case_fail($sformatf("trial %0d: LINE sector %0d is not its last store", trial, sector));
      end
    end
    ahb.write(REG_IDLE_INTERVAL, 32'd256);

    // Sort the trials by the generations that the page took beyond its FILLs
    last_streaming_lag = -1;
    for (int trial = 0; trial < TRIALS; trial++) begin
      step = reference_generation[trial + 1] - reference_generation[trial] - 4'd1 - 4'(fills[trial]);
      filling[trial] = fills[trial] > 0 || step == 4'd1;
      if (step > 4'd1 || (step == 4'd1 && fills[trial] > 0))
        case_fail($sformatf("trial %0d: %0d generations taken beyond %0d FILLs", trial, step, fills[trial]));
      if (!filling[trial] && lag[trial] > last_streaming_lag) last_streaming_lag = lag[trial];
      if (fills[trial] > 0) outcome = "FILL sent";
      else if (filling[trial]) outcome = "FILLING without a FILL";
      else outcome = "streamed without FILLING";
      $display("trial %0d: last store completed %0d cycles after the flush request, %s", trial, lag[trial], outcome);
    end

    // The first trial that starts FILLING is the one whose store completed the
    // line in the cycle before the start, and that line can send no FILL
    if (last_streaming_lag < 0) case_fail("no trial completed the line before its eviction started");
    for (int trial = 0; trial < TRIALS; trial++) begin
      if (filling[trial] && lag[trial] <= last_streaming_lag)
        case_fail($sformatf("trial %0d starts FILLING with its store earlier than a trial that does not", trial));
      if (lag[trial] == last_streaming_lag + 1) begin
        if (fills[trial] > 0) case_fail($sformatf("trial %0d: FILL sent for a line completed before its eviction started", trial));
        else line_completed_reached++;
      end
    end
    $display("line completed in the cycle before its eviction start: %0d of %0d trials", line_completed_reached, TRIALS);
  endtask

  // One case of model_cases alone
  task automatic test_owed_request_credits();
    case_owed_request_credits();
    east_logging = 0;
    east_log.delete();
  endtask

  task automatic test_model_cases();
    case_partial_flush_then_read();
    case_partial_flush_with_eviction();
    case_dirty_read_then_partial_fill();
    case_dirty_reads_evict_stalled();
    case_owed_request_credits();
    case_read_clean_then_store_evict();
    case_core_reset_during_reset_wait();
    case_read_hold_at_stream_end();
    case_stores_complete_filling_line();
    case_line_completed_at_start();
    case_late_fill_answer();
    east_logging = 0;
    east_log.delete();
  endtask

  // Eviction and east-side fairness cases

  // Pace req_ready and evict_ready to one cycle in four
  bit pace_req = 0;
  bit pace_evict = 0;
  int pace_count = 0;

  always @(posedge core_clk) begin
    pace_count++;
    if (pace_req) flash.hold_req = (pace_count % 4 != 0);
    if (pace_evict) flash.hold_evict = (pace_count % 4 != 0);
  end

  // Cycles at the ports that the cases time
  logic [11:0] watched_store_tag = '0;
  longint watched_store_cycle = -1;
  logic [11:0] watched_write_tag = '0;
  longint watched_write_cycle = -1;
  logic [39:0] watched_fill_page = '0;
  longint watched_fill_cycle = -1;
  logic [39:0] watched_stream_page = '0;
  longint watched_stream_end_cycle = -1;
  int watched_stream_beats = 0;
  bit late_answer_watching = 0;
  int late_answer_beats_written = 0;

  always @(posedge core_clk) begin
    if (link_cpl_valid && link_cpl_tag == watched_store_tag && watched_store_cycle < 0) watched_store_cycle = cycle;
    if (req_valid && req_ready && (req_data[3:0] == REQ_WRITE || req_data[3:0] == REQ_POISON)
        && req_data[15:4] == watched_write_tag && watched_write_cycle < 0)
      watched_write_cycle = cycle;
    if (req_valid && req_data[3:0] == REQ_FILL && req_data[51:12] == watched_fill_page && watched_fill_cycle < 0)
      watched_fill_cycle = cycle;
    if (evict_valid && evict_ready && evict_kind == EVICT_LINE && evict_page == watched_stream_page) begin
      watched_stream_beats++;
      if (evict_beat == 7'd127 && watched_stream_end_cycle < 0) watched_stream_end_cycle = cycle;
    end

    // Catch the held page's flash data in the stream of the page that reused its line
    if (late_answer_watching && flash.late_fill_reuse_seen && evict_valid && evict_ready && evict_kind == EVICT_LINE
        && evict_page == flash.late_fill_reuse_page && flash.late_fill_mask[evict_beat[6:1]]
        && evict_data == initial_data({flash.late_fill_page, evict_beat[6:1]})[256*evict_beat[0] +: 256]) begin
      late_answer_beats_written++;
      if (late_answer_beats_written == 1)
        case_fail($sformatf("LINE beat %0d of page %010h carries page %010h's flash data from the late answer to its FILL (line %0d, generation %0d), which matches no FILLING line and must be dropped",
                            evict_beat, evict_page, flash.late_fill_page, flash.late_fill_line,
                            flash.late_fill_generation));
    end
  end

  function automatic void end_case();
    east_logging = 0;
    east_log.delete();
  endfunction

  // A late answer to a FILL after its line was freed and taken again
  // Sixteen lines that lack sectors are flushed twice. The east side holds
  // the answer to the first FILL of the first flush, and stores complete that
  // page so that it streams without it. The answer is sent just ahead of that
  // of the next page to take the same line, in the second flush.
  task automatic case_late_fill_answer();
    logic [39:0] page;
    logic [39:0] reused_page;
    logic [511:0] streamed;
    int fills_before;
    int wrong;
    longint start;

    start_case("late_fill_answer");
    flush_all();
    ahb.write(REG_IDLE_INTERVAL, 32'hffff);
    for (int line = 0; line < 16; line++) store(page_number(line % 4, 1300 + line / 4), 0);
    wait_quiet();
    flash.late_fill_armed = 1;
    fills_before = flash.fills;
    ahb.write(REG_CONTROL, 32'd1);
    start = cycle;
    while (!flash.late_fill_held && cycle - start < 3000) @(posedge core_clk);
    if (!flash.late_fill_held) begin
      case_fail("the flush of sixteen lines that lack sectors sent no FILL");
      flash.late_fill_armed = 0;
      end_case();
      return;
    end
    page = flash.late_fill_page;
    $display("%0t: answer to the FILL of page %010h (line %0d, generation %0d) held by the east side", $realtime,
             page, flash.late_fill_line, flash.late_fill_generation);

    // Complete the page with stores, so that it streams and frees its line
    // A design may instead keep the line until the whole answer is taken. The
    // answer is then sent after 3000 cycles, and no line can be reused early.
    for (int sector = 0; sector < 64; sector++) begin
      if (flash.late_fill_mask[sector]) store(page, sector);
    end
    wait_sent();
    start = cycle;
    while (find_beat(EVICT_LINE, page, 127) < 0 && cycle - start < 3000) @(posedge core_clk);
    if (find_beat(EVICT_LINE, page, 127) < 0) begin
      $display("%0t: page %010h waits for its answer after its stores completed it; sending the held answer now",
               $realtime, page);
      flash.release_late_fill();
    end
    flush_all();
    if (find_beat(EVICT_LINE, page, 127) < 0) case_fail($sformatf("page %010h did not stream once its stores completed it", page));
    $display("%0t: page %010h streamed, then %0d more FILLs, answer %0s", $realtime, page, flash.late_fill_between,
             flash.late_fill_held ? "still held" : "sent");

    // Fill every line again, and flush while the answer is still owed
    for (int line = 0; line < 16; line++) store(page_number(line % 4, 1310 + line / 4), 5);
    wait_quiet();
    late_answer_watching = 1;
    late_answer_beats_written = 0;
    ahb.write(REG_CONTROL, 32'd1);
    start = cycle;
    while (flash.late_fill_held && cycle - start < 8000) @(posedge core_clk);
    if (flash.late_fill_held) begin
      $display("%0t: no other page took line %0d in 8000 cycles; sending the held answer now", $realtime,
               flash.late_fill_line);
      flash.release_late_fill();
    end
    flush_all();
    late_answer_watching = 0;

    // Check the page that took the line against its own flash data
    if (!flash.late_fill_reuse_seen) begin
      $display("no page took line %0d while the answer to its earlier FILL was owed", flash.late_fill_line);
    end else begin
      reused_page = flash.late_fill_reuse_page;
      $display("page %010h took line %0d with generation %0d after %0d FILLs of other lines; the answer of generation %0d went just ahead of its own",
               reused_page, flash.late_fill_line, flash.late_fill_reuse_generation, flash.late_fill_between,
               flash.late_fill_generation);
      wrong = 0;
      for (int sector = 0; sector < 64; sector++) begin
        if (sector == 5) continue;
        if (!sector_data(EVICT_LINE, reused_page, sector, '0, streamed)) begin
          case_fail($sformatf("page %010h has no LINE stream", reused_page));
          break;
        end
        if (streamed != initial_data({reused_page, 6'(sector)})) wrong++;
      end
      $display("page %010h: %0d of 63 filled sectors differ from its flash data, %0d LINE beats carry page %010h's",
               reused_page, wrong, late_answer_beats_written, page);
      if (wrong > 0)
        case_fail($sformatf("page %010h streamed %0d sectors that are not its flash data after a late answer to an earlier FILL of its line",
                            reused_page, wrong));
    end
    ahb.write(REG_IDLE_INTERVAL, 32'd256);
    end_case();
  endtask

  // AGE_LIMIT counts whole units of 64 cycles from the line's allocation
  // The wait is counted from the store's completion, which follows the
  // allocation by a few cycles, so 4 cycles are allowed below the limit. With
  // no other eviction running, the FILL is due by 80 cycles past the limit.
  // Each limit is tried with the store at four phases of a 64-cycle period.
  task automatic case_age_limit_start();
    int limits [3];
    logic [39:0] page;
    longint start;
    longint waited;
    int trial;

    limits = '{1, 4, 8};
    start_case("age_limit_start");
    flush_all();
    ahb.write(REG_IDLE_INTERVAL, 32'hffff);
    trial = 0;
    foreach (limits[l]) begin
      ahb.write(REG_AGE_LIMIT, 32'(limits[l]));
      for (int phase = 0; phase < 64; phase += 16) begin
        page = page_number(trial % 4, 1400 + trial);
        trial++;
        while (cycle % 64 != longint'(phase)) @(posedge core_clk);
        watched_fill_page = page;
        watched_fill_cycle = -1;
        watched_store_tag = next_tag;
        watched_store_cycle = -1;
        store(page, 9);
        start = cycle;
        while (watched_fill_cycle < 0 && cycle - start < limits[l] * 64 + 2000) @(posedge core_clk);
        if (watched_store_cycle < 0 || watched_fill_cycle < 0) begin
          case_fail($sformatf("AGE_LIMIT %0d: no FILL for a line that lacks sectors within %0d cycles of its store",
                              limits[l], limits[l] * 64 + 2000));
          continue;
        end
        waited = watched_fill_cycle - watched_store_cycle;
        $display("AGE_LIMIT %0d, store sent at phase %0d: FILL offered %0d cycles after the store completed",
                 limits[l], phase, waited);
        if (waited < longint'(limits[l] * 64 - 4))
          case_fail($sformatf("AGE_LIMIT %0d: eviction started %0d cycles after the store completed, before the line had been valid for longer than %0d cycles",
                              limits[l], waited, limits[l] * 64));
        if (waited > longint'(limits[l] * 64 + 80))
          case_fail($sformatf("AGE_LIMIT %0d: FILL offered %0d cycles after the store completed, later than %0d cycles with no other eviction running",
                              limits[l], waited, limits[l] * 64 + 80));
        wait_quiet();
      end
    end
    ahb.write(REG_AGE_LIMIT, 32'd0);
    ahb.write(REG_IDLE_INTERVAL, 32'd256);
    flush_all();
    end_case();
  endtask

  // Each store that misses in a full set evicts exactly one line
  task automatic case_one_eviction_per_miss();
    logic [39:0] pages [7];
    logic [31:0] status;
    int fills_before;
    int lines_before;

    start_case("one_eviction_per_miss");
    flush_all();
    ahb.write(REG_IDLE_INTERVAL, 32'hffff);
    for (int i = 0; i < 7; i++) pages[i] = page_number(2, 1500 + i);
    for (int i = 0; i < 4; i++) begin
      store(pages[i], 0);
      wait_quiet();
    end
    for (int miss = 4; miss < 7; miss++) begin
      fills_before = flash.fills;
      lines_before = flash.lines_accepted;
      store(pages[miss], 0);
      wait_quiet();
      cycles(500);
      wait_quiet();
      ahb.read(REG_STATUS, status);
      $display("miss %0d in a full set: %0d FILL, %0d LINE streams, %0d lines valid", miss - 3,
               flash.fills - fills_before, flash.lines_accepted - lines_before, status[20:16]);
      if (flash.fills - fills_before != 1 || flash.lines_accepted - lines_before != 1)
        case_fail($sformatf("miss %0d: a store that misses in a full set evicted %0d lines with %0d FILLs, not one line",
                            miss - 3, flash.lines_accepted - lines_before, flash.fills - fills_before));
      else if (flash.fill_page != pages[miss - 4])
        case_fail($sformatf("miss %0d evicts page %010h, not the least recently used %010h", miss - 3, flash.fill_page,
                            pages[miss - 4]));
      if (status[20:16] != 5'd4)
        case_fail($sformatf("miss %0d: STATUS counts %0d lines valid, 4 expected in the one set used", miss - 3,
                            status[20:16]));
    end
    ahb.write(REG_IDLE_INTERVAL, 32'd256);
    flush_all();
    end_case();
  endtask

  // Victim of each miss against the order of the bench's own stores
  // The extra stores may hit the most recent page, which must leave the order
  // as it is. Every page lacks sectors, so each eviction sends one FILL and
  // one LINE stream of its page.
  int lru_order [$];

  function automatic void lru_store(int set, int index);
    foreach (lru_order[i]) begin
      if (lru_order[i] == index) begin
        lru_order.delete(i);
        break;
      end
    end
    lru_order.push_back(index);
    store(page_number(set, index), $urandom_range(63));
  endfunction

  function automatic string lru_text();
    string text;
    text = "";
    foreach (lru_order[i]) text = {text, $sformatf(" %0d", lru_order[i])};
    return text;
  endfunction

  function automatic int lru_index(int set, logic [39:0] page);
    foreach (lru_order[i]) begin
      if (page_number(set, lru_order[i]) == page) return lru_order[i];
    end
    return -1;
  endfunction

  task automatic case_lru_victim();
    localparam int TRIALS = 4;
    localparam int MISSES = 3;
    int drawn [$];
    int first_set;
    int set;
    int index;
    int victim;
    int swap;
    int place;
    bit same;
    int fills;
    int streams;
    logic [39:0] expected;
    logic [39:0] filled_page;
    logic [39:0] streamed_page;

    start_case("lru_victim");
    flush_all();
    ahb.write(REG_AGE_LIMIT, 32'd0);
    ahb.write(REG_IDLE_INTERVAL, 32'hffff);
    first_set = $urandom_range(3);
    index = 1700;
    for (int trial = 0; trial < TRIALS; trial++) begin
      set = (first_set + trial) % 4;
      lru_order.delete();

      // Allocate four ways
      for (int way = 0; way < 4; way++) lru_store(set, index++);
      $display("%0t: trial %0d in set %0d, pages %0d to %0d allocated", $realtime, trial, set, index - 4, index - 1);

      for (int miss = 0; miss < MISSES; miss++) begin
        // Draw an order of use unlike the present one
        do begin
          drawn = lru_order;
          for (int i = 3; i > 0; i--) begin
            place = $urandom_range(i);
            swap = drawn[i];
            drawn[i] = drawn[place];
            drawn[place] = swap;
          end
          same = 1;
          foreach (drawn[i]) if (drawn[i] != lru_order[i]) same = 0;
        end while (same);

        // Touch every page in that order, then a few at random
        foreach (drawn[i]) lru_store(set, drawn[i]);
        repeat ($urandom_range(2)) lru_store(set, lru_order[$urandom_range(3)]);
        wait_quiet();
        victim = lru_order[0];
        expected = page_number(set, victim);
        $display("%0t: trial %0d miss %0d: order of use, least recent first:%s; page %0d must go",
                 $realtime, trial, miss, lru_text(), victim);

        // Miss with a new page and watch the eviction
        east_log.delete();
        lru_order.delete(0);
        lru_store(set, index++);
        wait_quiet();
        fills = 0;
        streams = 0;
        filled_page = '0;
        streamed_page = '0;
        foreach (east_log[i]) begin
          if (east_log[i].what == EAST_REQUEST && east_log[i].request[3:0] == REQ_FILL) begin
            fills++;
            filled_page = east_log[i].page;
          end
          if (east_log[i].what == int'(EVICT_LINE) && east_log[i].beat == 7'd0) begin
            streams++;
            streamed_page = east_log[i].page;
          end
        end
        if (fills != 1 || streams != 1) begin
          case_fail($sformatf("trial %0d miss %0d in set %0d: %0d FILLs and %0d LINE streams, one of each expected",
                              trial, miss, set, fills, streams));
          break;
        end
        if (filled_page != expected || streamed_page != expected) begin
          case_fail($sformatf("trial %0d miss %0d in set %0d evicted page %0d (FILL %010h, LINE %010h), not the least recently used page %0d (%010h)",
                              trial, miss, set, lru_index(set, filled_page), filled_page, streamed_page, victim,
                              expected));
          break;
        end
      end
      flush_all();
    end
    ahb.write(REG_IDLE_INTERVAL, 32'd256);
    end_case();
  endtask

  // A partial write and a store behind READ and OTHER messages at a slow req_ready
  // With req_ready high one cycle in four, the remote's 16 request credits
  // keep the request queue full of READ and OTHER messages. The bound of
  // 2000 cycles is 500 accepting cycles.
  task automatic read_or_other(logic [39:0] page);
    if (transmitter.pending.size() < 6) begin
      if ($urandom_range(3) == 0) other(page, $urandom_range(63));
      else read(page, $urandom_range(63));
    end
    @(posedge core_clk);
  endtask

  task automatic case_write_under_read_pressure();
    logic [39:0] read_page;
    logic [39:0] write_page;
    longint start;

    start_case("write_under_read_pressure");
    flush_all();
    read_page = page_number(1, 1600);
    write_page = page_number(2, 1601);
    pace_req = 1;
    start = cycle;
    while (cycle - start < 200) read_or_other(read_page);
    $display("%0t: req_ready high one cycle in four, %0d request credits left; partial write, then a store",
             $realtime, transmitter.request_credits);
    watched_write_tag = next_tag;
    watched_write_cycle = -1;
    partial(write_page, 3);
    watched_store_tag = next_tag;
    watched_store_cycle = -1;
    store(page_number(3, 1602), 4);
    start = cycle;
    while ((watched_write_cycle < 0 || watched_store_cycle < 0) && cycle - start < 6000) read_or_other(read_page);
    $display("%0t: WRITE message accepted %0d cycles and the store completed %0d cycles after they were queued (-1: not in 6000)",
             $realtime, watched_write_cycle < 0 ? -1 : watched_write_cycle - start,
             watched_store_cycle < 0 ? -1 : watched_store_cycle - start);
    pace_req = 0;
    flash.hold_req = 0;
    if (watched_write_cycle < 0 || watched_write_cycle - start > 2000)
      case_fail("a WRITE message waited more than 2000 cycles at req_* behind READ and OTHER messages while req_ready was high one cycle in four");
    if (watched_store_cycle < 0 || watched_store_cycle - start > 2000)
      case_fail("a store behind a partial write did not complete in 2000 cycles while req_ready was high one cycle in four");
    wait_quiet();
    end_case();
  endtask

  // A LINE stream behind READ data at a slow evict_ready
  // Dirty reads of one page keep READ data waiting at evict_* while a fully
  // dirty page streams after IDLE_INTERVAL. Alone, the 128 LINE beats take
  // 512 cycles at one ready cycle in four, and the bound of 4000 cycles lets
  // each LINE beat wait behind six other beats.
  task automatic case_line_under_read_pressure();
    logic [39:0] read_page;
    logic [39:0] line_page;
    bit reading;
    longint start;

    start_case("line_under_read_pressure");
    flush_all();
    read_page = page_number(0, 1610);
    line_page = page_number(1, 1611);
    for (int sector = 0; sector < 8; sector++) store(read_page, sector);
    wait_quiet();
    ahb.write(REG_IDLE_INTERVAL, 32'd1);
    pace_evict = 1;
    reading = 1;
    watched_stream_page = line_page;
    watched_stream_end_cycle = -1;
    watched_stream_beats = 0;
    watched_store_cycle = -1;
    fork
      while (reading) begin
        if (transmitter.pending.size() < 6) read(read_page, $urandom_range(7));
        @(posedge core_clk);
      end
      begin
        cycles(300);
        $display("%0t: evict_ready high one cycle in four under dirty reads; storing a whole page", $realtime);
        for (int sector = 0; sector < 64; sector++) begin
          if (sector == 63) watched_store_tag = next_tag;
          store(line_page, sector);
        end
        start = cycle;
        while (watched_store_cycle < 0 && cycle - start < 6000) @(posedge core_clk);
        start = cycle;
        while (watched_stream_end_cycle < 0 && cycle - start < 8000) @(posedge core_clk);
        reading = 0;
      end
    join
    $display("%0t: LINE stream of page %010h ended %0d cycles after its last store completed (-1: not in 8000), %0d of 128 beats accepted by then",
             $realtime, line_page, watched_stream_end_cycle < 0 ? -1 : watched_stream_end_cycle - watched_store_cycle,
             watched_stream_beats);
    pace_evict = 0;
    flash.hold_evict = 0;
    if (watched_store_cycle < 0)
      case_fail("the stores of a whole page did not complete under dirty reads");
    else if (watched_stream_end_cycle < 0 || watched_stream_end_cycle - watched_store_cycle > 4000)
      case_fail("a LINE stream did not end within 4000 cycles behind READ data while evict_ready was high one cycle in four");
    ahb.write(REG_IDLE_INTERVAL, 32'd256);
    wait_quiet();
    flush_all();
    end_case();
  endtask

  // Put back every setting that a test may change, before the next test
  // The registers return to their reset values. A setting found changed is
  // listed, so that a test that leaves one behind shows in the log.
  `define RESTORE(setting, value) \
    if ((setting) != (value)) changed = {changed, " ", `"setting`"}; \
    setting = value;

  task automatic restore_settings();
    string changed;
    logic [31:0] value;
    changed = "";
    `RESTORE(transmitter.skp_interval, 37)
    `RESTORE(transmitter.idle_gap_flits, 0)
    `RESTORE(transmitter.empty_slot_percent, 0)
    `RESTORE(transmitter.invalid_per_mille, 0)
    `RESTORE(transmitter.corrupt_next_protocol, 0)
    `RESTORE(transmitter.corrupt_continuation, 0)
    `RESTORE(transmitter.malform_next_protocol, 0)
    `RESTORE(transmitter.errors_expected, 0)
    `RESTORE(transmitter.hold_retraining, 0)
    `RESTORE(transmitter.standard_training, 0)
    `RESTORE(transmitter.retrain_training_sets, 0)
    `RESTORE(transmitter.line_slow_ppm, 0)
    `RESTORE(transmitter.skp_length_random, 0)
    `RESTORE(transmitter.sparse_bad_headers, 0)
    `RESTORE(transmitter.header_error_period, 0)
    `RESTORE(flash.buffer_depth, 4)
    `RESTORE(flash.req_ready_percent, 100)
    `RESTORE(flash.evict_ready_percent, 100)
    `RESTORE(flash.fill_ready_gap_percent, 0)
    `RESTORE(flash.hold_req, 0)
    `RESTORE(flash.hold_evict, 0)
    `RESTORE(flash.hold_fill, 0)
    `RESTORE(flash.hold_last_line_beat, 0)
    `RESTORE(flash.reset_done_delay, 12)
    `RESTORE(flash.late_reset_done, 0)
    `RESTORE(flash.late_fill_armed, 0)
    `RESTORE(pace_req, 0)
    `RESTORE(pace_evict, 0)
    `RESTORE(default_slave, 0)
    `RESTORE(deskew_watching, 0)
    `RESTORE(deskew_level_limit, 0)
    `RESTORE(lock_timing, 0)
    `RESTORE(east_logging, 0)
    `RESTORE(late_answer_watching, 0)
    ahb.read(REG_AGE_LIMIT, value);
    if (value[15:0] != 16'd0) changed = {changed, " AGE_LIMIT"};
    ahb.read(REG_IDLE_INTERVAL, value);
    if (value[15:0] != 16'd256) changed = {changed, " IDLE_INTERVAL"};
    ahb.read(REG_PRBS_ENABLE, value);
    if (value[7:0] != 8'd0) changed = {changed, " PRBS_ENABLE"};
    ahb.write(REG_AGE_LIMIT, 32'd0);
    ahb.write(REG_IDLE_INTERVAL, 32'd256);
    ahb.write(REG_PRBS_ENABLE, 32'd0);
    flash.fills = 0;
    $display("%0t: settings restored for the next test, changed:%s", $realtime, (changed == "") ? " none" : changed);
  endtask

  `undef RESTORE

endmodule
