// Read latency probe
module read_latency_tb;
  import wcb_reference::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [31:0] REG_CONTROL = 32'h04;
  localparam logic [31:0] REG_IDLE_INTERVAL = 32'h10;
  localparam logic [1:0] FLIT_PROTOCOL = 2'd1;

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
    .ahb_hready          (ahb_hreadyout),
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
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .fill_valid  (fill_valid),
    .fill_ready  (fill_ready),
    .fill_kind   (fill_kind),
    .fill_line   (fill_line),
    .fill_gen    (fill_gen),
    .fill_sector (fill_sector),
    .fill_half   (fill_half),
    .fill_data   (fill_data),
    .evict_valid (evict_valid),
    .evict_ready (evict_ready),
    .evict_kind  (evict_kind),
    .evict_page  (evict_page),
    .evict_beat  (evict_beat),
    .evict_data  (evict_data),
    .evict_strb  (evict_strb),
    .evict_tag   (evict_tag),
    .evict_poison(evict_poison),
    .evict_last  (evict_last),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_data    (req_data)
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
    .hreadyout(ahb_hreadyout),
    .hresp    (ahb_hresp),
    .hrdata   (ahb_hrdata)
  );

  // Clocks from absolute edge times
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

  for (genvar lane = 0; lane < 8; lane++) begin : rx_clocks
    initial begin
      real edge_time;
      wait (clocks_running);
      edge_time = rx_phase[lane];
      forever begin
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
      edge_time = edge_time + 2.0;
    end
  end

  // Run settings
  int offset_ppm = 0;
  int skew_bits = 64;
  int seed = 1;
  int rounds = 120;
  int latency_limit = 9;
  int invalid_per_mille = 2;
  bit lane_phases = 0;
  logic [11:0] next_tag = 12'h001;
  bit failed = 0;

  function automatic void fail(string text);
    failed = 1;
    $display("LATENCY ERROR %0t: %s", $realtime, text);
  endfunction

  // Lane FIFO outputs, taken at the partition ports
  logic [7:0] lane_pop;
  logic [7:0] lane_valid;
  logic [7:0] lane_os;
  logic [7:0] lane_os_start;
  logic [7:0] lane_sds;
  logic [7:0][31:0] lane_data;

  assign lane_pop = {dut.u_lane_7.deskew_pop, dut.u_lane_6.deskew_pop, dut.u_lane_5.deskew_pop,
                     dut.u_lane_4.deskew_pop, dut.u_lane_3.deskew_pop, dut.u_lane_2.deskew_pop,
                     dut.u_lane_1.deskew_pop, dut.u_lane_0.deskew_pop};
  assign lane_valid = {dut.u_lane_7.deskew_valid, dut.u_lane_6.deskew_valid, dut.u_lane_5.deskew_valid,
                       dut.u_lane_4.deskew_valid, dut.u_lane_3.deskew_valid, dut.u_lane_2.deskew_valid,
                       dut.u_lane_1.deskew_valid, dut.u_lane_0.deskew_valid};
  assign lane_os = {dut.u_lane_7.deskew_os, dut.u_lane_6.deskew_os, dut.u_lane_5.deskew_os,
                    dut.u_lane_4.deskew_os, dut.u_lane_3.deskew_os, dut.u_lane_2.deskew_os,
                    dut.u_lane_1.deskew_os, dut.u_lane_0.deskew_os};
  assign lane_os_start = {dut.u_lane_7.deskew_os_start, dut.u_lane_6.deskew_os_start,
                          dut.u_lane_5.deskew_os_start, dut.u_lane_4.deskew_os_start,
                          dut.u_lane_3.deskew_os_start, dut.u_lane_2.deskew_os_start,
                          dut.u_lane_1.deskew_os_start, dut.u_lane_0.deskew_os_start};
  assign lane_sds = {dut.u_lane_7.deskew_sds, dut.u_lane_6.deskew_sds, dut.u_lane_5.deskew_sds,
                     dut.u_lane_4.deskew_sds, dut.u_lane_3.deskew_sds, dut.u_lane_2.deskew_sds,
                     dut.u_lane_1.deskew_sds, dut.u_lane_0.deskew_sds};
  assign lane_data = {dut.u_lane_7.deskew_data, dut.u_lane_6.deskew_data, dut.u_lane_5.deskew_data,
                      dut.u_lane_4.deskew_data, dut.u_lane_3.deskew_data, dut.u_lane_2.deskew_data,
                      dut.u_lane_1.deskew_data, dut.u_lane_0.deskew_data};

  // Request release points inside the top
  logic release_valid;
  logic [3:0] release_kind;
  logic [11:0] release_tag;
  logic queue_busy;

  assign release_valid = dut.u_link.u_release.rmsg_valid;
  assign release_kind = dut.u_link.u_release.rmsg_data[3:0];
  assign release_tag = dut.u_link.u_release.rmsg_data[15:4];
  assign queue_busy = dut.u_request_arbiter.queue_valid;

  // Data words of one lane, numbered from the last SDS
  typedef struct {
    int epoch;
    int index;
    logic [31:0] data;
    longint popped;
    int os_blocks;
  } lane_word_t;

  // A READ found in the popped stream and its progress east
  typedef struct {
    logic [11:0] tag;
    logic [45:0] address;
    int flit;
    int slot;
    int rotation;
    int reads_in_flit;
    longint slot_pop;
    longint crc_pop;
    int empty_cycles;
    bit split;
    longint released;
    longint offered;
    longint accepted;
    bit queue_clear;
    bit fill_ahead;
  } read_t;

  lane_word_t lane_words [8][$];
  int lane_epoch [8];
  int lane_index [8];
  int lane_os_blocks [8];
  bit lane_previous_os [8];

  int stream_epoch = 0;
  logic [7:0] stream [$];
  longint word_pop_last [$];
  int word_os_blocks [$];
  int flits_parsed = 0;
  int bad_crc_flits = 0;
  int lockstep_misses = 0;
  int empty_aligned_cycles = 0;
  bit tracking_lost = 0;

  read_t reads [$];
  int open_read [logic [11:0]];
  longint flit_first_release [int];
  bit flit_clear [int];
  longint fill_offers [$];

  longint edge_count = 0;
  logic [7:0] pop_sampled = '0;
  bit request_waiting = 0;
  int waiting_read = -1;

  always @(posedge core_clk) begin
    edge_count++;
    if (transmitter.monitoring && link_cpl_valid) model.complete_store(link_cpl_tag);
  end

  // Flit CRC over bytes 0 to 65, line order, generator 1F053h
  function automatic logic [15:0] flit_crc(int start);
    logic [15:0] crc;
    logic feedback;
    crc = 16'hffff;
    for (int n = 0; n < 66; n++) begin
      for (int b = 0; b < 8; b++) begin
        feedback = crc[15] ^ stream[start + n][b];
        crc = {crc[14:0], 1'b0};
        if (feedback) crc = crc ^ 16'hf053;
      end
    end
    return crc;
  endfunction

  // Decode one flit of the current epoch and note its reads
  function automatic void parse_flit(int flit);
    int start;
    int first_word;
    int crc_word;
    int slot_word;
    logic [15:0] header;
    logic [127:0] slot_bits;
    logic [15:0] crc;
    int found [$];
    read_t entry;
    int key;
    start = 68 * flit;
    header = {stream[start + 1], stream[start]};
    crc = {stream[start + 67], stream[start + 66]};
    if (flit_crc(start) != crc) begin
      bad_crc_flits++;
      return;
    end
    if (header[1:0] != FLIT_PROTOCOL) return;
    for (int slot = 0; slot < 4; slot++) begin
      if (header[2 + 2*slot +: 2] != 2'd1) continue;
      for (int n = 0; n < 16; n++) slot_bits[8*n +: 8] = stream[start + 2 + 16*slot + n];
      if (slot_bits[3:0] == OP_READ) found.push_back(slot);
    end
    first_word = start / 32;
    crc_word = (start + 67) / 32;
    key = stream_epoch * 1000000 + flit;
    foreach (found[i]) begin
      for (int n = 0; n < 16; n++) slot_bits[8*n +: 8] = stream[start + 2 + 16*found[i] + n];
      slot_word = (start + 17 + 16*found[i]) / 32;
      entry.tag = slot_bits[15:4];
      entry.address = slot_bits[61:16];
      entry.flit = key;
      entry.slot = found[i];
      entry.rotation = (start % 32) / 4;
      entry.reads_in_flit = found.size();
      entry.slot_pop = word_pop_last[slot_word];
      entry.crc_pop = word_pop_last[crc_word];
      entry.split = word_os_blocks[crc_word] != word_os_blocks[first_word];
      entry.empty_cycles = int'(entry.crc_pop - entry.slot_pop) - (crc_word - slot_word);
      entry.released = -1;
      entry.offered = -1;
      entry.accepted = -1;
      entry.queue_clear = 0;
      entry.fill_ahead = 0;
      if (open_read.exists(entry.tag)) fail($sformatf("tag %03h read twice while the first is open", entry.tag));
      open_read[entry.tag] = reads.size();
      reads.push_back(entry);
    end
  endfunction

  // Join the eight lanes' words of one number into an aligned word
  function automatic void join_lanes();
    bit ready;
    int newest;
    lane_word_t head [8];
    longint first;
    longint last;
    while (!tracking_lost) begin
      ready = 1;
      for (int lane = 0; lane < 8; lane++) begin
        if (lane_words[lane].size() == 0) ready = 0;
      end
      if (!ready) return;
      newest = 0;
      for (int lane = 0; lane < 8; lane++) begin
        head[lane] = lane_words[lane][0];
        if (head[lane].epoch > newest) newest = head[lane].epoch;
      end
      ready = 1;
      for (int lane = 0; lane < 8; lane++) begin
        if (head[lane].epoch < newest) begin
          void'(lane_words[lane].pop_front());
          ready = 0;
        end
      end
      if (!ready) continue;
      for (int lane = 1; lane < 8; lane++) begin
        if (head[lane].index != head[0].index) begin
          fail($sformatf("lane %0d pops data word %0d where lane 0 pops %0d", lane, head[lane].index,
                         head[0].index));
          tracking_lost = 1;
          return;
        end
      end
      if (newest != stream_epoch) begin
        stream_epoch = newest;
        stream.delete();
        word_pop_last.delete();
        word_os_blocks.delete();
        flits_parsed = 0;
      end
      first = head[0].popped;
      last = head[0].popped;
      for (int lane = 0; lane < 8; lane++) begin
        void'(lane_words[lane].pop_front());
        if (head[lane].popped < first) first = head[lane].popped;
        if (head[lane].popped > last) last = head[lane].popped;
      end
      if (first != last) lockstep_misses++;
      if (word_pop_last.size() > 0 && word_os_blocks[word_os_blocks.size() - 1] == head[0].os_blocks)
        empty_aligned_cycles += int'(last - word_pop_last[word_pop_last.size() - 1]) - 1;
      for (int symbol = 0; symbol < 4; symbol++) begin
        for (int lane = 0; lane < 8; lane++) stream.push_back(head[lane].data[8*symbol +: 8]);
      end
      word_pop_last.push_back(last);
      word_os_blocks.push_back(head[0].os_blocks);
      while (stream.size() >= 68 * (flits_parsed + 1)) begin
        parse_flit(flits_parsed);
        flits_parsed++;
      end
    end
  endfunction

  // Sample at the falling edge, where every register loaded at the last
  // rising edge (edge_count) is settled and every input of the next one is stable.
  always @(negedge core_clk) begin
    lane_word_t word;
    if (clocks_running) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (lane_valid[lane] && !pop_sampled[lane]) fail($sformatf("lane %0d shows a word without a pop", lane));
        if (lane_valid[lane]) begin
          if (lane_sds[lane]) begin
            lane_epoch[lane]++;
            lane_index[lane] = 0;
            lane_os_blocks[lane] = 0;
          end else if (lane_os[lane]) begin
            // Count a SKP ordered set too, which leaves the FIFO as its SKP_END word alone
            if (lane_os_start[lane] || !lane_previous_os[lane]) lane_os_blocks[lane]++;
          end else if (lane_epoch[lane] > 0) begin
            word.epoch = lane_epoch[lane];
            word.index = lane_index[lane];
            word.data = lane_data[lane];
            word.popped = edge_count;
            word.os_blocks = lane_os_blocks[lane];
            lane_words[lane].push_back(word);
            lane_index[lane]++;
          end
          lane_previous_os[lane] = lane_os[lane];
        end
      end
      pop_sampled = lane_pop;
      join_lanes();
      watch_requests();
    end
  end

  // Follow each READ from its release to its acceptance on req_*
  function automatic void watch_requests();
    longint next_edge;
    int index;
    next_edge = edge_count + 1;
    if (release_valid && release_kind == REQ_READ) begin
      if (!open_read.exists(release_tag)) begin
        fail($sformatf("READ %03h released without a READ slot popped for it", release_tag));
      end else begin
        index = open_read[release_tag];
        reads[index].released = next_edge;
        if (!flit_first_release.exists(reads[index].flit)) begin
          flit_first_release[reads[index].flit] = next_edge;
          flit_clear[reads[index].flit] = !queue_busy;
        end
        reads[index].queue_clear = flit_clear[reads[index].flit];
      end
    end
    if (req_valid && !request_waiting) begin
      if (req_data[3:0] == REQ_FILL) fill_offers.push_back(edge_count);
      if (req_data[3:0] == REQ_READ) begin
        if (!open_read.exists(req_data[15:4])) begin
          fail($sformatf("READ %03h on req_* without a READ slot popped for it", req_data[15:4]));
          waiting_read = -1;
        end else begin
          waiting_read = open_read[req_data[15:4]];
          reads[waiting_read].offered = edge_count;
          if (req_data[61:16] != reads[waiting_read].address)
            fail($sformatf("READ %03h leaves with address %012h, its slot has %012h", req_data[15:4], req_data[61:16],
                           reads[waiting_read].address));
        end
      end
    end
    if (req_valid && req_ready) begin
      if (req_data[3:0] == REQ_READ && waiting_read >= 0) begin
        reads[waiting_read].accepted = next_edge;
        open_read.delete(reads[waiting_read].tag);
        finish_read(waiting_read);
      end
      waiting_read = -1;
    end
    request_waiting = req_valid && !req_ready;
  endfunction

  // Latency figures, kept as the reads leave
  int measured = 0;
  int measured_split = 0;
  int measured_queued = 0;
  int over_limit = 0;
  int latency_max = -1;
  int latency_crc_max = -1;
  int queued_max = -1;
  int measured_gaps = 0;
  int gaps_max = -1;
  int cell_count [4][8];
  int cell_max [4][8];
  int four_read_flits [8];
  int plain_max [4] = '{-1, -1, -1, -1};
  int crc_plain_max [4] = '{-1, -1, -1, -1};
  int crc_fill_max [4] = '{-1, -1, -1, -1};
  int histogram [32];
  int with_empty_cycle = 0;
  int with_fill_ahead = 0;
  int empty_cycle_max = -1;
  int fill_ahead_max = -1;
  int worst_read = -1;

  // Classify an accepted read and keep its figures
  function automatic void finish_read(int index);
    read_t entry;
    int from_slot;
    int from_crc;
    int bounded;
    entry = reads[index];
    foreach (fill_offers[i]) begin
      if (flit_first_release.exists(entry.flit) && fill_offers[i] >= flit_first_release[entry.flit]
          && fill_offers[i] < entry.offered)
        entry.fill_ahead = 1;
    end
    reads[index].fill_ahead = entry.fill_ahead;
    from_slot = int'(entry.accepted - entry.slot_pop);
    from_crc = int'(entry.accepted - entry.crc_pop);
    bounded = entry.split ? from_crc : from_slot;
    if (entry.accepted != entry.offered + 1) fail($sformatf("READ %03h waited for req_ready", entry.tag));
    if (!entry.queue_clear) begin
      measured_queued++;
      if (bounded > queued_max) queued_max = bounded;
      return;
    end
    if (!entry.split && entry.empty_cycles > 1) begin
      measured_gaps++;
      if (bounded > gaps_max) gaps_max = bounded;
      return;
    end
    measured++;
    if (from_crc > latency_crc_max) latency_crc_max = from_crc;
    if (bounded > latency_max) begin
      latency_max = bounded;
      worst_read = index;
    end
    if (bounded >= 0 && bounded < 32) histogram[bounded]++;
    if (entry.split) begin
      measured_split++;
    end else begin
      cell_count[entry.slot][entry.rotation]++;
      if (from_slot > cell_max[entry.slot][entry.rotation]) cell_max[entry.slot][entry.rotation] = from_slot;
      if (entry.reads_in_flit == 4 && entry.slot == 3) four_read_flits[entry.rotation]++;
      if (entry.empty_cycles == 0 && !entry.fill_ahead && from_slot > plain_max[entry.slot])
        plain_max[entry.slot] = from_slot;
      if (entry.empty_cycles > 0) begin
        with_empty_cycle++;
        if (from_slot > empty_cycle_max) empty_cycle_max = from_slot;
      end
    end
    if (entry.reads_in_flit == 4 && entry.fill_ahead && from_crc > crc_fill_max[entry.slot])
      crc_fill_max[entry.slot] = from_crc;
    if (entry.reads_in_flit == 4 && !entry.fill_ahead && from_crc > crc_plain_max[entry.slot])
      crc_plain_max[entry.slot] = from_crc;
    if (entry.fill_ahead) begin
      with_fill_ahead++;
      if (bounded > fill_ahead_max) fill_ahead_max = bounded;
    end
    if (bounded > latency_limit) begin
      over_limit++;
      if (over_limit <= 20 && entry.split)
        fail($sformatf("READ %03h slot %0d rotation %0d of a split flit left %0d cycles after its CRC word",
                       entry.tag, entry.slot, entry.rotation, bounded));
      if (over_limit <= 20 && !entry.split)
        fail($sformatf("READ %03h slot %0d rotation %0d left %0d cycles after its last word", entry.tag, entry.slot,
                       entry.rotation, bounded));
    end
  endfunction

  // Messages
  function automatic logic [39:0] page_number(int set, int index);
    logic [37:0] tag;
    tag = 38'(index) * 38'h0_9e37_79b1 ^ 38'h15_a5a5_0000;
    return {tag, set[1:0]};
  endfunction

  function automatic void send(logic [3:0] opcode, logic [39:0] page, int sector);
    message_t message;
    message.opcode = opcode;
    message.tag = next_tag;
    message.address = {page, sector[5:0]};
    message.enables = '0;
    for (int i = 0; i < 16; i++) message.data[32*i +: 32] = $urandom;
    next_tag = next_tag + 12'd1;
    transmitter.queue_message(message);
  endfunction

  // Wait for the traffic to drain
  task automatic wait_quiet();
    longint start;
    start = edge_count;
    while (!transmitter.idle() || model.stores.size() > 0 || model.requests.size() > 0
           || model.read_data_pending.size() > 0 || !flash.drained()) begin
      @(posedge core_clk);
      if (edge_count - start > 60000) begin
        fail($sformatf("traffic not finished after 60000 cycles: transmitter idle %0d, %0d stores, %0d requests, %0d read data, flash drained %0d",
                       transmitter.idle(), model.stores.size(), model.requests.size(), model.read_data_pending.size(),
                       flash.drained()));
        finish_run();
      end
    end
    repeat (20) @(posedge core_clk);
  endtask

  // Reads over sixteen pages, with stores and evictions around them
  task automatic run_round(int round);
    int count;
    int gap;
    logic [39:0] page;

    // Leave one to three idle flits after each protocol flit, which moves the
    // next flit's rotation and lets the reads of one flit leave before the next
    gap = 1 + (round % 3);
    if (round % 5 == 4) gap = 1;
    transmitter.idle_gap_flits = gap;
    transmitter.empty_slot_percent = (round % 4 == 0) ? 0 : 20;

    // Drop a few PIPE words in some rounds. The deskew FIFOs absorb the
    // gearbox bubble at large lane skew, and a dropped word reaches the
    // aligned stream as an empty cycle instead.
    transmitter.invalid_per_mille = (round % 10 == 7) ? invalid_per_mille : 0;

    // Queue the reads, with a store now and then
    count = 12 + $urandom_range(20);
    for (int i = 0; i < count; i++) begin
      page = page_number(i % 4, 900 + $urandom_range(3));
      if ($urandom_range(9) == 0) send(OP_STORE, page, $urandom_range(63));
      send(OP_READ, page, $urandom_range(63));
    end
  endtask

  // Compose the worst case from its measured parts
  // A FILL ahead, an empty aligned cycle and four reads in one flit seldom
  // meet in a run, so each read position of a flit of four gets its worst
  // delay from its CRC word (one more with a FILL ahead), and the words
  // from its slot to the CRC word with one empty aligned cycle among them.
  int composed_max = -1;

  function automatic void compose_worst_case();
    int release_delay [4];
    int words;
    int composed;
    for (int slot = 0; slot < 4; slot++) begin
      if (crc_plain_max[slot] < 0) begin
        fail($sformatf("no read in slot %0d of a flit of four reads without a FILL ahead", slot));
        return;
      end
      if (crc_fill_max[slot] > crc_plain_max[slot] + 1)
        fail($sformatf("a FILL delays slot %0d of a flit of four reads by %0d cycles", slot,
                       crc_fill_max[slot] - crc_plain_max[slot]));
      release_delay[slot] = crc_plain_max[slot] + 1;
      if (crc_fill_max[slot] > release_delay[slot]) release_delay[slot] = crc_fill_max[slot];
    end
    $display("cycles from the CRC word in a flit of four reads, by slot: %0d %0d %0d %0d, with a FILL ahead %0d %0d %0d %0d",
             crc_plain_max[0], crc_plain_max[1], crc_plain_max[2], crc_plain_max[3], crc_fill_max[0],
             crc_fill_max[1], crc_fill_max[2], crc_fill_max[3]);
    $display("composed worst case with one empty aligned cycle and a FILL ahead, by slot and rotation 0 to 7:");
    for (int slot = 0; slot < 4; slot++) begin
      $write("  slot %0d:", slot);
      for (int rotation = 0; rotation < 8; rotation++) begin
        words = (4 * rotation + 67) / 32 - (4 * rotation + 17 + 16 * slot) / 32;
        composed = words + ((words > 0) ? 1 : 0) + release_delay[slot];
        if (composed > composed_max) composed_max = composed;
        $write(" %2d", composed);
      end
      $write("\n");
    end
    if (composed_max > latency_limit)
      fail($sformatf("the composed worst case is %0d cycles", composed_max));
  endfunction

  // Print the figures and check the coverage
  task automatic finish_run();
    int cell_min;
    $display("read latency: %0d reads measured (%0d in split flits), %0d flits with a bad CRC",
             measured, measured_split, bad_crc_flits);
    $display("aligned data words popped over more than one cycle: %0d; empty aligned cycles between data words: %0d",
             lockstep_misses, empty_aligned_cycles);
    $write("histogram, cycles from the last word (CRC word for split flits):");
    for (int i = 0; i < 32; i++) begin
      if (histogram[i] > 0) $write(" %0d:%0d", i, histogram[i]);
    end
    $write("\n");
    $display("worst by slot (rows) and rotation 0 to 7 (columns), reads of unsplit flits:");
    cell_min = 1 << 30;
    for (int slot = 0; slot < 4; slot++) begin
      $write("  slot %0d:", slot);
      for (int rotation = 0; rotation < 8; rotation++) begin
        if (cell_count[slot][rotation] == 0) $write("  -");
        else $write(" %2d", cell_max[slot][rotation]);
        if (cell_count[slot][rotation] < cell_min) cell_min = cell_count[slot][rotation];
      end
      $write("   reads:");
      for (int rotation = 0; rotation < 8; rotation++) $write(" %0d", cell_count[slot][rotation]);
      $write("\n");
    end
    $display("worst by slot without an empty aligned cycle or a FILL ahead: %0d %0d %0d %0d", plain_max[0],
             plain_max[1], plain_max[2], plain_max[3]);
    $write("flits of four reads by rotation:");
    for (int rotation = 0; rotation < 8; rotation++) $write(" %0d", four_read_flits[rotation]);
    $write("\n");
    $display("reads with an empty aligned cycle before their CRC word: %0d, worst %0d", with_empty_cycle,
             empty_cycle_max);
    $display("reads with a FILL ahead: %0d, worst %0d", with_fill_ahead, fill_ahead_max);
    $display("outside the bound: %0d reads queued behind an earlier flit, worst %0d; %0d with two or more empty aligned cycles, worst %0d",
             measured_queued, queued_max, measured_gaps, gaps_max);
    if (worst_read >= 0) begin
      $display("worst read: tag %03h slot %0d rotation %0d, %0d reads in its flit, split %0d, empty cycles %0d, FILL ahead %0d, popped at %0d, CRC popped at %0d, released %0d, offered %0d, accepted %0d",
               reads[worst_read].tag, reads[worst_read].slot, reads[worst_read].rotation,
               reads[worst_read].reads_in_flit, reads[worst_read].split, reads[worst_read].empty_cycles,
               reads[worst_read].fill_ahead, reads[worst_read].slot_pop, reads[worst_read].crc_pop,
               reads[worst_read].released, reads[worst_read].offered, reads[worst_read].accepted);
    end
    compose_worst_case();
    $display("estimate of the transmitter model from its PIPE words: %0d reads, worst %0d",
             transmitter.latency_count, transmitter.latency_max);
    $display("FIGURE read_latency_max %0d", latency_max);
    $display("FIGURE read_latency_crc_max %0d", latency_crc_max);
    $display("FIGURE read_latency_composed %0d", composed_max);
    if (measured == 0) fail("no read measured");
    if (cell_min == 0) fail("a slot and rotation had no read");
    for (int rotation = 0; rotation < 8; rotation++) begin
      if (four_read_flits[rotation] == 0) fail($sformatf("no flit of four reads at rotation %0d", rotation));
    end
    if (with_empty_cycle == 0) fail("no read met an empty aligned cycle");
    if (with_fill_ahead == 0) fail("no read met a FILL ahead");
    if (measured_split == 0) fail("no read in a flit split by an ordered set");
    if (open_read.size() > 0) fail($sformatf("%0d READ slots never left on req_*", open_read.size()));
    if (model.errors > 0) fail($sformatf("reference model counts %0d errors", model.errors));
    if (over_limit > 0) fail($sformatf("%0d reads left more than %0d cycles after their word", over_limit, latency_limit));
    if (failed) $display("LATENCY FAIL");
    else $display("LATENCY PASS");
    $finish;
  endtask

  // Run watchdog
  initial begin
    int limit_us;
    limit_us = 200;
    void'($value$plusargs("limit_us=%d", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: run longer than %0d us", limit_us));
    finish_run();
  end

  // Bring up the link, then run the rounds
  initial begin
    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("offset_ppm=%d", offset_ppm));
    void'($value$plusargs("skew_bits=%d", skew_bits));
    void'($value$plusargs("lane_phases=%d", lane_phases));
    void'($value$plusargs("rounds=%d", rounds));
    void'($value$plusargs("latency_limit=%d", latency_limit));
    void'($value$plusargs("invalid_per_mille=%d", invalid_per_mille));
    void'($urandom(seed));

    // Slow one side only, so that no clock runs faster than its period
    if (offset_ppm > 0) core_period = 1.0 + offset_ppm * 1.0e-6;
    if (offset_ppm < 0) rx_period = 1.0 - offset_ppm * 1.0e-6;
    for (int lane = 0; lane < 8; lane++) begin
      rx_phase[lane] = lane_phases ? 0.3 + 0.05 * $urandom_range(12) : 0.3;
      transmitter.lane_offset_bits[lane] = (lane * skew_bits) / 7 + $urandom_range(31);
    end
    transmitter.lane_offset_bits[7] = transmitter.lane_offset_bits[0] + skew_bits;
    transmitter.skp_interval = 8;
    void'($value$plusargs("skp_interval=%d", transmitter.skp_interval));
    transmitter.start_lanes();
    flash.buffer_depth = 1000;
    $display("read latency probe: core_clk %.6f ns, rx_clk %.6f ns, lane 7 behind lane 0 by %0d bits, bound %0d",
             core_period, rx_period, skew_bits, latency_limit);
    clocks_running = 1;
    #1;
    hrst_n = 0;
    rx_rst_n = 8'h00;
    core_rst_n = 0;
    #24;
    hrst_n = 1;
    rx_rst_n = 8'hff;
    #15.3;
    core_rst_n = 1;
    repeat (6) @(posedge core_clk);
    transmitter.monitoring = 1;
    while (!flash.east_open) @(posedge core_clk);
    transmitter.bring_up();
    ahb.write(REG_IDLE_INTERVAL, 32'hffff);

    // Run the rounds in groups of six. Each group allocates the sixteen lines
    // with a few dirty sectors and flushes them while reads flow, so that
    // every eviction sends a FILL.
    for (int round = 0; round < rounds; round++) begin
      // Allocate the lines
      if (round % 6 == 0) begin
        for (int i = 0; i < 16; i++) send(OP_STORE, page_number(i % 4, 900 + i / 4), $urandom_range(63));
      end

      // Start the flush
      if (round % 6 == 2) begin
        fork
          ahb.write(REG_CONTROL, 32'd1);
        join_none
      end

      // Send the reads, and drain at the end of the group
      run_round(round);
      while (transmitter.pending.size() > 0) @(posedge core_clk);
      if (round % 6 == 5 || round == rounds - 1) wait_quiet();
      if (round % 10 == 9)
        $display("%0t: round %0d, %0d reads measured, worst %0d, %0d FILL ahead, %0d with an empty cycle",
                 $realtime, round + 1, measured, latency_max, with_fill_ahead, with_empty_cycle);
    end
    finish_run();
  end

endmodule
