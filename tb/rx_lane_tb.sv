// Lane partition testbench
module rx_lane_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Symbols, seeds and SKP lengths
  localparam logic [7:0] SKP_SYMBOL = 8'hAA;
  localparam logic [7:0] SKP_END_SYMBOL = 8'hE1;
  localparam logic [7:0] SDS_SYMBOL = 8'hE1;
  localparam logic [7:0] SDS_FILL_SYMBOL = 8'h55;
  localparam logic [7:0] TRAINING_SYMBOL = 8'h1E;
  localparam int LONG_SKP_PERCENT = 70;
  localparam logic [22:0] SEEDS [8] = '{23'h1dbfbc, 23'h0607bb, 23'h1ec760, 23'h18c0db,
                                        23'h010f12, 23'h19cfc9, 23'h0277ce, 23'h1bb807};

  typedef enum int {
    BLOCK_DATA,
    BLOCK_SKP,
    BLOCK_EIEOS,
    BLOCK_SDS,
    BLOCK_TRAINING
  } block_kind_t;

  // A word that the deskew FIFO must deliver
  // skipped counts the SKP words sent between this word and the one delivered
  // before it, and droppable those of them that are not the first of a set.
  typedef struct {
    logic [31:0] data;
    bit          os;
    bit          os_start;
    bit          skp_end;
    bit          sds;
    int          skipped;
    int          droppable;
    bit          lock_start;
    longint      block;
  } word_t;

  // Clocks
  logic rx_clk = 1'b0;
  logic core_clk = 1'b0;
  logic scan_clk = 1'b0;
  bit   clocks_running = 1'b0;
  real  core_period = 1.0;
  real  rx_period = 1.0;

  initial begin
    real edge_time;
    wait (clocks_running);
    edge_time = 0.0;
    forever begin
      #(edge_time - $realtime);
      core_clk = !core_clk;
      edge_time = edge_time + core_period / 2.0;
    end
  end

  initial begin
    real edge_time;
    wait (clocks_running);
    edge_time = 0.3;
    forever begin
      #(edge_time - $realtime);
      rx_clk = !rx_clk;
      edge_time = edge_time + rx_period / 2.0;
    end
  end

  // Ports
  logic        rx_rst_n = 1'b0;
  logic        core_rst_n = 1'b0;
  logic [31:0] pipe_rx_data = '0;
  logic        pipe_rx_valid = 1'b0;
  logic        deskew_pop = 1'b0;
  logic        deskew_flush = 1'b0;
  logic        deskew_valid;
  logic [31:0] deskew_data;
  logic        deskew_os;
  logic        deskew_os_start;
  logic        deskew_skp_end;
  logic        deskew_sds;
  logic [5:0]  deskew_level;
  logic        deskew_pushed_data;
  logic        deskew_pushed_sds;
  logic [2:0]  cfg_lane = 3'd0;
  logic        cfg_prbs_en = 1'b0;
  logic        stat_lock;
  logic        stat_rx_reset;
  logic [15:0] stat_prbs_errors;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [1:0]  scan_in = '0;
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

  // Run settings
  string test_name = "stream";
  int    seed = 1;
  int    offset_ppm = 0;
  real   period_ns = 1.0;
  int    errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("%t: error: %s", $realtime, text);
  endfunction

  // Scrambler
  function automatic logic [22:0] lfsr_advance(logic [22:0] state);
    logic [22:0] next;
    next[0] = state[22];
    for (int k = 1; k < 23; k++) begin
      next[k] = state[k-1];
      if (k == 2 || k == 5 || k == 8 || k == 16 || k == 21) next[k] = state[k-1] ^ state[22];
    end
    return next;
  endfunction

  // Transmitter state
  // training sends EIEOS every 32 blocks with training sets between them, and
  // quiet sends ordered sets only, so that no data word is in flight.
  logic [22:0]  lfsr;
  logic [511:0] line_bits = '0;
  int           line_count = 0;
  longint       blocks_sent = 0;
  int           blocks_since_eieos = 32;
  int           blocks_since_skp = 0;
  int           skp_gap = 4;
  int           skipped_words = 0;
  int           droppable_words = 0;
  bit           training = 1'b1;
  bit           quiet = 1'b0;
  int           quiet_blocks = 0;
  int           skp_gap_max = 3;
  word_t        expected [$];
  longint       data_words_sent = 0;
  int           skp_sets_sent = 0;

  // Serialize one block and queue the words that the lane must deliver
  function automatic void send_block(block_kind_t kind, int skp_words = 0, bit corrupt_first = 1'b0);
    logic [7:0]   symbols [24];
    logic [193:0] bits;
    logic [7:0]   symbol;
    int           count;
    bit           first_word;
    word_t        word;
    count = 16;
    for (int j = 0; j < 24; j++) symbols[j] = '0;
    case (kind)
      BLOCK_DATA: begin
        for (int j = 0; j < 16; j++) symbols[j] = 8'($urandom);
      end
      BLOCK_SKP: begin
        count = 4 * skp_words + 4;
        for (int j = 0; j < 4 * skp_words; j++) symbols[j] = SKP_SYMBOL;
        symbols[4 * skp_words] = SKP_END_SYMBOL;
        symbols[4 * skp_words + 1] = 8'(blocks_sent);
        symbols[4 * skp_words + 2] = 8'(blocks_sent >> 8);
        symbols[4 * skp_words + 3] = 8'h3C;
        if (corrupt_first) symbols[1] = 8'h2A;
        skp_sets_sent++;
      end
      BLOCK_EIEOS: begin
        for (int j = 0; j < 16; j++) symbols[j] = (j % 2 == 0) ? 8'h00 : 8'hFF;
      end
      BLOCK_SDS: begin
        symbols[0] = SDS_SYMBOL;
        for (int j = 1; j < 16; j++) symbols[j] = SDS_FILL_SYMBOL;
      end
      default: begin
        symbols[0] = TRAINING_SYMBOL;
        symbols[1] = 8'(blocks_sent);
        symbols[2] = 8'(blocks_sent >> 8);
        symbols[3] = 8'(blocks_sent >> 16);
        for (int j = 4; j < 16; j++) symbols[j] = 8'(j * 37);
      end
    endcase

    // Scramble data blocks only, and advance over every ordered set but SKP
    bits = '0;
    bits[1:0] = (kind == BLOCK_DATA) ? 2'b10 : 2'b01;
    for (int j = 0; j < count; j++) begin
      symbol = symbols[j];
      if (kind == BLOCK_DATA) begin
        for (int b = 0; b < 8; b++) begin
          symbol[b] = symbol[b] ^ lfsr[22];
          lfsr = lfsr_advance(lfsr);
        end
      end else if (kind != BLOCK_SKP) begin
        for (int b = 0; b < 8; b++) lfsr = lfsr_advance(lfsr);
      end
      bits[2 + 8*j +: 8] = symbol;
    end
    if (kind == BLOCK_EIEOS) lfsr = SEEDS[cfg_lane];
    line_bits = line_bits | ({318'd0, bits} << line_count);
    line_count += 2 + 8 * count;

    // Queue every word but the SKP words
    first_word = 1'b1;
    for (int w = 0; w < count / 4; w++) begin
      if (kind == BLOCK_SKP && w < skp_words && !(w == 0 && corrupt_first)) begin
        skipped_words++;
        if (w > 0) droppable_words++;
        continue;
      end
      word.data = {symbols[4*w + 3], symbols[4*w + 2], symbols[4*w + 1], symbols[4*w]};
      word.os = kind != BLOCK_DATA;
      word.os_start = kind != BLOCK_DATA && w == 0;
      word.skp_end = kind == BLOCK_SKP && w == skp_words;
      word.sds = kind == BLOCK_SDS && w == 0;
      word.skipped = skipped_words;
      word.droppable = droppable_words;
      word.lock_start = first_word && blocks_since_eieos == 31;
      word.block = blocks_sent;
      skipped_words = 0;
      droppable_words = 0;
      first_word = 1'b0;
      if (kind == BLOCK_DATA) data_words_sent++;
      expected.push_back(word);
    end

    if (kind == BLOCK_EIEOS) blocks_since_eieos = 1;
    else blocks_since_eieos++;
    if (kind == BLOCK_SKP) blocks_since_skp = 0;
    else blocks_since_skp++;
    blocks_sent++;
  endfunction

  // Choose the next block
  // SKP ordered sets come often and are mostly of the longest kind, so that
  // the elastic buffer meets its high or low mark inside a set.
  function automatic void send_next_block();
    int choice;
    int skp_words;
    if (blocks_since_skp >= skp_gap) begin
      skp_gap = $urandom_range(1, skp_gap_max);
      skp_words = ($urandom_range(99) < LONG_SKP_PERCENT) ? 5 : $urandom_range(1, 4);
      send_block(BLOCK_SKP, skp_words, !training && $urandom_range(15) == 0);
      return;
    end
    if (training) begin
      send_block(blocks_since_eieos >= 32 ? BLOCK_EIEOS : BLOCK_TRAINING);
      return;
    end
    if (quiet) begin
      quiet_blocks++;
      send_block(BLOCK_TRAINING);
      return;
    end
    choice = $urandom_range(99);
    if (choice < 4) send_block(BLOCK_SDS);
    else if (choice < 7) send_block(BLOCK_EIEOS);
    else if (choice < 11) send_block(BLOCK_TRAINING);
    else send_block(BLOCK_DATA);
  endfunction

  // PIPE words, one on every rx_clk edge
  always @(posedge rx_clk) begin
    while (line_count < 32) send_next_block();
    pipe_rx_data <= line_bits[31:0];
    pipe_rx_valid <= 1'b1;
    line_bits = line_bits >> 32;
    line_count -= 32;
  end

  // Checker state
  // While a reset is pending the words still in flight are compared as usual,
  // and the first word that differs must start the block on which the lane
  // gains lock again.
  bit     checking = 1'b0;
  bit     synced = 1'b0;
  bit     reset_pending = 1'b0;
  bit     lock_seen_low = 1'b0;
  bit     rx_reset_seen = 1'b0;
  longint core_cycle = 0;
  longint last_delivery = -1;
  longint delivered_data = 0;
  longint delivered_sds = 0;
  longint lost_data = 0;
  longint lost_sds = 0;
  longint pushed_data = 0;
  longint pushed_sds = 0;
  longint data_excess = 0;
  longint sds_excess = 0;
  longint delivered_words = 0;
  int     resyncs = 0;
  int     gap_checks = 0;
  int     gap_drops = 0;
  int     gap_repeats = 0;

  function automatic bit same_word(word_t word);
    return deskew_data == word.data && deskew_os == word.os && deskew_os_start == word.os_start
           && deskew_skp_end == word.skp_end && deskew_sds == word.sds;
  endfunction

  function automatic string describe(word_t word);
    return $sformatf("%08h os %0d os_start %0d skp_end %0d sds %0d (block %0d)",
                     word.data, word.os, word.os_start, word.skp_end, word.sds, word.block);
  endfunction

  function automatic string describe_port();
    return $sformatf("%08h os %0d os_start %0d skp_end %0d sds %0d",
                     deskew_data, deskew_os, deskew_os_start, deskew_skp_end, deskew_sds);
  endfunction

  // Check that no data word or SDS arrived twice
  // Every mark counts one arrival. A word arrives at most once, so the marks
  // never outnumber the words delivered and the words lost at a reset.
  function automatic void check_arrivals(string where);
    if (pushed_data - delivered_data - lost_data > data_excess) begin
      data_excess = pushed_data - delivered_data - lost_data;
      fail($sformatf("%s: %0d data words arrived at the FIFO, but only %0d were delivered and %0d lost",
                     where, pushed_data, delivered_data, lost_data));
    end
    if (pushed_sds - delivered_sds - lost_sds > sds_excess) begin
      sds_excess = pushed_sds - delivered_sds - lost_sds;
      fail($sformatf("%s: %0d SDS words arrived at the FIFO, but only %0d were delivered and %0d lost",
                     where, pushed_sds, delivered_sds, lost_sds));
    end
  endfunction

  // Find the first word after lock
  function automatic void resync();
    word_t word;
    while (expected.size() > 0 && !(expected[0].lock_start && expected[0].data == deskew_data)) begin
      word = expected.pop_front();
      if (!word.os) lost_data++;
      if (word.sds) lost_sds++;
    end
    if (expected.size() == 0) begin
      fail($sformatf("first word after lock %s starts no block sent 31 blocks after an EIEOS", describe_port()));
      $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end
    if (!stat_lock) fail("stat_lock is low when the first word after lock arrives");
    check_arrivals("at lock");
    resyncs++;
    synced = 1'b1;
    reset_pending = 1'b0;
    training = 1'b0;
    last_delivery = -1;
    $display("%t: lock %0d, words from block %0d, %0d data words lost, %0d delivered",
             $realtime, resyncs, expected[0].block, lost_data, delivered_data);
  endfunction

  // Check one delivered word
  // The elastic buffer moves one entry a cycle, and its write side drops at
  // most one SKP word of a set and never the first. The words between two
  // delivered words therefore leave at least as many cycles between them as
  // the SKP words sent between them, less one droppable word.
  function automatic void take_word();
    word_t word;
    int    least;
    int    gap;
    if (!synced || (reset_pending && !(expected.size() > 0 && same_word(expected[0])))) begin
      resync();
    end
    word = expected.pop_front();
    delivered_words++;
    if (!same_word(word)) begin
      fail($sformatf("delivered %s, expected %s", describe_port(), describe(word)));
    end
    if (!word.os) delivered_data++;
    if (word.sds) delivered_sds++;
    if (last_delivery >= 0 && !reset_pending) begin
      gap = int'(core_cycle - last_delivery);
      least = 1 + word.skipped - (word.droppable > 0 ? 1 : 0);
      gap_checks++;
      if (word.droppable > 0 && gap == least) gap_drops++;
      if (gap > word.skipped + 1) gap_repeats++;
      if (gap < least) begin
        fail($sformatf("%s left %0d cycles after the word before it, across %0d SKP words of which %0d can be dropped",
                       describe(word), gap, word.skipped, word.droppable));
      end
    end
    last_delivery = core_cycle;
  endfunction

  always @(negedge core_clk) begin
    if (checking) begin
      core_cycle++;
      if (reset_pending && !stat_lock) lock_seen_low = 1'b1;
      if (reset_pending && stat_rx_reset) rx_reset_seen = 1'b1;
      if (deskew_valid) take_word();
      if (deskew_pushed_data) pushed_data++;
      if (deskew_pushed_sds) pushed_sds++;
    end
  end

  // Run watchdog
  initial begin
    #200us;
    fail("watchdog: run longer than 200 us");
    $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  task automatic wait_for_lock(int limit);
    int waited;
    waited = 0;
    while (!synced || reset_pending) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("no lock within %0d cycles", limit));
        $display("BENCH FAIL: %0d errors", errors);
        $finish;
      end
    end
  endtask

  // Pulse the lane's rx reset once no data word is in flight
  // Six quiet blocks are more words than the elastic buffer holds in flight
  // and fewer than its 32 rows, so some rows still hold data words that have
  // already left. None of them may arrive at the FIFO again.
  task automatic pulse_rx_reset(int quiet_count);
    quiet_blocks = 0;
    quiet = 1'b1;
    while (quiet_blocks < quiet_count) @(posedge rx_clk);
    #($urandom_range(0, 999) * 0.001);
    reset_pending = 1'b1;
    lock_seen_low = 1'b0;
    rx_reset_seen = 1'b0;
    rx_rst_n = 1'b0;
    #($urandom_range(8, 40) * 1.0);
    training = 1'b1;
    quiet = 1'b0;
    rx_rst_n = 1'b1;
    wait_for_lock(1200);
    if (!lock_seen_low) fail("stat_lock stayed high through an rx reset");
    if (!rx_reset_seen) fail("stat_rx_reset stayed low through an rx reset");
  endtask

  // Let every data word leave and check the counts
  task automatic finish_run();
    int data_left;
    quiet = 1'b1;
    repeat (200) @(posedge core_clk);
    data_left = 0;
    foreach (expected[i]) begin
      if (!expected[i].os) data_left++;
    end
    if (data_left > 0) fail($sformatf("%0d data words sent were never delivered", data_left));
    check_arrivals("at the end");
    if (pushed_data < delivered_data) begin
      fail($sformatf("%0d data words delivered, but only %0d arrival marks", delivered_data, pushed_data));
    end
    if (delivered_data < 1000) fail($sformatf("only %0d data words delivered", delivered_data));
    $display("%0d words delivered (%0d data of %0d sent), %0d SKP ordered sets sent, %0d lost data words",
             delivered_words, delivered_data, data_words_sent, skp_sets_sent, lost_data);
    $display("%0d gaps checked, %0d across a dropped SKP word, %0d longer than their words",
             gap_checks, gap_drops, gap_repeats);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  initial begin
    int resets;
    resets = 24;
    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("offset_ppm=%d", offset_ppm));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    core_period = period_ns;
    if (offset_ppm > 0) core_period = period_ns * (1.0 + offset_ppm * 1.0e-6);
    if (offset_ppm < 0) rx_period = 1.0 * (1.0 - offset_ppm * 1.0e-6);
    cfg_lane = 3'($urandom_range(7));
    lfsr = SEEDS[cfg_lane];
    line_count = $urandom_range(31);
    line_bits = {$urandom, $urandom};
    line_bits = line_bits & ((512'd1 << line_count) - 1);
    $display("test %s: core_clk %.6f ns, rx_clk %.6f ns, lane %0d, seed %0d",
             test_name, core_period, rx_period, cfg_lane, seed);

    // Release the rx reset, then the core reset on a core_clk edge
    clocks_running = 1'b1;
    repeat (12) @(posedge core_clk);
    rx_rst_n = 1'b1;
    repeat (8) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    deskew_pop = 1'b1;
    repeat (2) @(posedge core_clk);
    checking = 1'b1;
    wait_for_lock(1500);

    if (test_name == "stream") begin
      while (delivered_data < 6000) @(posedge core_clk);
    end else if (test_name == "rx_resets") begin
      skp_gap_max = 12;
      void'($value$plusargs("resets=%d", resets));
      for (int n = 0; n < resets; n++) begin
        repeat ($urandom_range(40, 300)) @(posedge core_clk);
        pulse_rx_reset(6);
      end
      repeat (300) @(posedge core_clk);
    end else begin
      fail($sformatf("unknown test %s", test_name));
    end
    finish_run();
  end

endmodule
