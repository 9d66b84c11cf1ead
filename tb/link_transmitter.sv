// Link transmitter model
module link_transmitter
  import wcb_reference::*;
(
  input  logic [7:0]   rx_clk,
  input  logic         core_clk,
  output logic [255:0] pipe_rx_data,
  output logic [7:0]   pipe_rx_valid,
  output logic         link_up,
  input  logic         link_active,
  input  logic         link_store_credit,
  input  logic         link_req_credit,
  input  logic         link_err_valid,
  input  logic [2:0]   link_err_kind,
  input  logic [9:0]   link_err_seq,
  input  logic         link_rx_retry_valid,
  input  logic [9:0]   link_rx_retry_seq,
  input  logic         link_rx_ack_valid,
  input  logic [9:0]   link_rx_ack_seq,
  input  logic         link_rx_credit_valid,
  input  logic [7:0]   link_rx_credit_rsp,
  input  logic [7:0]   link_rx_credit_data,
  input  logic [7:0]   link_lane_lock,
  input  logic         req_valid,
  input  logic [127:0] req_data
);

  // Block types
  localparam int BLOCK_FRAMED = 0;
  localparam int BLOCK_UNFRAMED = 1;
  localparam int BLOCK_SKP = 2;
  localparam int BLOCK_EIEOS = 3;
  localparam int BLOCK_SDS = 4;
  localparam int BLOCK_TRAINING = 5;

  // Flit types and control kinds
  localparam logic [1:0] FLIT_PROTOCOL = 2'd1;
  localparam logic [1:0] FLIT_CONTROL = 2'd2;
  localparam logic [3:0] CONTROL_RETRY_REQ = 4'd1;
  localparam logic [3:0] CONTROL_RETRY_ACK = 4'd2;
  localparam logic [3:0] CONTROL_ACK = 4'd3;
  localparam logic [3:0] CONTROL_CREDIT = 4'd4;

  localparam int STORE_CREDITS = 32;
  localparam int REQUEST_CREDITS = 16;
  localparam int RETRY_QUIET_CYCLES = 48;

  localparam logic [22:0] SEEDS [8] = '{23'h1dbfbc, 23'h0607bb, 23'h1ec760, 23'h18c0db,
                                        23'h010f12, 23'h19cfc9, 23'h0277ce, 23'h1bb807};

  // Settings that tests change
  int skp_interval = 37;
  int idle_gap_flits = 0;
  int empty_slot_percent = 0;
  int invalid_per_mille = 0;
  int lane_offset_bits [8];
  bit protocol_enabled = 0;
  bit corrupt_next_protocol = 0;
  bit corrupt_continuation = 0;
  bit malform_next_protocol = 0;
  bit errors_expected = 0;
  bit hold_retraining = 0;
  int corrupt_done = 0;
  bit standard_training = 0;
  int retrain_training_sets = 0;
  int line_slow_ppm = 0;
  bit skp_length_random = 0;

  // Flit layer state
  message_t pending [$];
  int store_credits = STORE_CREDITS;
  int request_credits = REQUEST_CREDITS;
  message_t current_write;
  int write_slots_left = 0;
  int flit_first_slots_left = 0;
  int idle_gap_left = 0;
  logic [543:0] replay_buffer [1024];
  int tx_seq = 0;
  int replay_seq = 0;
  bit replaying = 0;
  logic [543:0] control_queue [$];
  int expected_north_kind [$];
  int expected_north_value [$];
  int protocol_flits = 0;
  int replayed_flits = 0;
  int idle_flits = 0;

  // Link errors and recovery
  int errors_by_kind [8];
  int errors_since_reset = 0;
  int crc_errors_since_reset = 0;
  int last_error_seq = 0;
  longint last_error_cycle = 0;
  bit retry_pending = 0;
  bit retrain_pending = 0;
  longint retrain_done_block = 0;
  int retries = 0;
  int retrains = 0;
  int crc_errors_at_retry = 0;

  // Block layer state
  int script [$];
  logic [1023:0] block_payload [$];
  int block_kind [$];
  int block_symbols [$];
  longint block_base = 0;
  longint blocks_generated = 0;
  int blocks_since_skp = 0;
  int blocks_since_eieos = 0;
  bit framing = 0;
  int epoch = 0;
  logic [7:0] stream [$];
  longint stream_generated = 0;
  longint data_blocks_in_epoch = 0;
  int training_sets_sent = 0;
  int training_skp_gap = 1;

  // Lane state
  logic [511:0] lane_bits [8];
  int lane_count [8];
  longint lane_next_block [8];
  logic [22:0] lane_lfsr [8];
  longint lane_appended [8];
  longint lane_emitted [8];
  int lane_bad_headers [8];
  bit lane_skp_as_data [8];
  bit lane_skp_bad_header [8];
  int sparse_bad_headers = 0;
  int header_error_period = 0;
  int lane_prbs_words [8];
  logic [30:0] lane_prbs [8];
  int lane_prbs_flips [8];
  int lane_prbs_flip_bit [8];
  int lane_prbs_flip_wait [8];
  real lane_line_words [8];
  int lane_gap_cycles [8];
  int lane_lock_delay [8];
  bit lane_lock_armed [8];
  int lane_eieos_wait [8];

  // Read latency watch points
  typedef struct {
    longint epoch_block;
    int row;
    int id;
  } watch_t;
  typedef struct {
    logic [11:0] tag;
    int epoch;
    longint flit_start;
    int slot_watch;
    int crc_watch;
    bit split;
    bit done;
  } latency_t;
  watch_t watch_pending [$];
  longint watch_block [$];
  int watch_row [$];
  int watch_lanes [$];
  longint watch_cycle [$];
  longint lane_watch_bit [8][$];
  int lane_watch_id [8][$];

  // Lane delay probe bookkeeping
`ifdef LANE_DELAY_PROBE
  int watch_epoch [$];
  longint watch_index [$];
  longint lane_watch_index [8][$];
  int lane_watch_epoch [8][$];
  longint probe_index [8][$];
  int probe_epoch [8][$];
  longint probe_cycle [8][$];
  longint probe_pop_edge [longint];
  int probe_latency_max = -1000;
  int probe_latency_min_crc = 1000;
  int probe_excess_min = 1000;
  int probe_excess_max = -1000;
`endif
  int lane_watch_scan [8];
  latency_t latency [$];
  // Core edges from the first edge after a PIPE word to the earliest pop of it
  // The lane delay probe measures 21 to 23 edges over the latency run at
  // -250 ppm, and 20 to 24 over 20,000-cycle runs at every offset, once the
  // elastic buffer has moved to its low or high mark. A read's measured
  // latency came out 0 to 4 cycles above its latency from the actual pop.
  int latency_delay = 21;
  int latency_max = -1000;
  int latency_max_crc = -1000;
  int latency_min_crc = 1000;
  int latency_count = 0;
  int latency_split_count = 0;
  int latency_limit = 9;
  int latency_failures = 0;
  longint core_cycle = 0;

  function automatic void fail(string text);
    model.fail(text);
  endfunction

  // Scrambler
  // S[0] takes S[22], and S[2], S[5], S[8], S[16] and S[21] take S[22] into their shift
  function automatic logic [22:0] lfsr_advance(logic [22:0] state);
    return {state[21:0], state[22]} ^ ({23{state[22]}} & 23'h210124);
  endfunction

  // Flit CRC over bytes 0 to 65
  function automatic logic [15:0] flit_crc(logic [543:0] flit);
    logic [15:0] crc;
    logic feedback;
    crc = 16'hffff;
    for (int n = 0; n < 528; n++) begin
      feedback = crc[15] ^ flit[n];
      crc = {crc[14:0], 1'b0};
      if (feedback) crc = crc ^ 16'hf053;
    end
    return crc;
  endfunction

  function automatic logic [543:0] seal(logic [543:0] flit);
    logic [543:0] result;
    result = flit;
    result[543:528] = flit_crc(flit);
    return result;
  endfunction

  function automatic logic [543:0] control_flit(logic [3:0] kind, logic [9:0] seq, logic [7:0] rsp, logic [7:0] data);
    logic [543:0] flit;
    flit = '0;
    flit[1:0] = FLIT_CONTROL;
    flit[3:2] = 2'd1;
    flit[16 +: 4] = kind;
    flit[20 +: 10] = seq;
    flit[30 +: 8] = rsp;
    flit[38 +: 8] = data;
    return seal(flit);
  endfunction

  // Queue messages and control flits
  function automatic void queue_message(message_t message);
    pending.push_back(message);
  endfunction

  function automatic void queue_control(logic [3:0] kind, logic [9:0] seq, logic [7:0] rsp, logic [7:0] data,
                                        bit good_crc);
    logic [543:0] flit;
    flit = control_flit(kind, seq, rsp, data);
    if (!good_crc) flit[100] = !flit[100];
    control_queue.push_back(flit);
    if (good_crc && kind != CONTROL_RETRY_ACK) begin
      expected_north_kind.push_back(int'(kind));
      expected_north_value.push_back(int'({seq, rsp, data}));
    end
  endfunction

  // Send a flit as given, ahead of the next flit, with no sequence number
  function automatic void queue_raw_flit(logic [543:0] flit);
    control_queue.push_back(flit);
  endfunction

  function automatic bit can_place(message_t message);
    if (message.opcode == OP_STORE || message.opcode == OP_PARTIAL || message.opcode == OP_POISONED)
      return store_credits > 0;
    return request_credits > 0;
  endfunction

  // Read latency bookkeeping at flit generation
  function automatic int new_watch(longint position);
    watch_t point;
    point.epoch_block = position / 128;
    point.row = int'((position % 128) / 32);
    point.id = watch_lanes.size();
    watch_lanes.push_back(0);
    watch_cycle.push_back(0);
    watch_block.push_back(-1);
    watch_row.push_back(point.row);
    watch_pending.push_back(point);
`ifdef LANE_DELAY_PROBE
    watch_epoch.push_back(epoch);
    watch_index.push_back(4 * point.epoch_block + point.row);
`endif
    return point.id;
  endfunction

  function automatic logic [543:0] build_protocol_flit(output bit placed);
    logic [543:0] flit;
    bit continuation;
    message_t message;
    latency_t record;
    flit = '0;
    placed = 0;
    flit_first_slots_left = write_slots_left;
    continuation = write_slots_left > 0 && write_slots_left < 4;
    for (int slot = 0; slot < 4; slot++) begin
      if (write_slots_left > 0) begin
        flit[2 + 2*slot +: 2] = 2'd2;
        flit[16 + 128*slot +: 128] = current_write.data[128*(4 - write_slots_left) +: 128];
        write_slots_left--;
        placed = 1;
      end else if (pending.size() > 0 && can_place(pending[0])
                   && !(empty_slot_percent > 0 && $urandom_range(99) < empty_slot_percent)) begin
        message = pending.pop_front();
        flit[2 + 2*slot +: 2] = 2'd1;
        flit[16 + 128*slot +: 4] = message.opcode;
        flit[16 + 128*slot + 4 +: 12] = message.tag;
        flit[16 + 128*slot + 16 +: 46] = message.address;
        if (message.opcode == OP_PARTIAL) flit[16 + 128*slot + 62 +: 64] = message.enables;
        placed = 1;
        if (message.opcode == OP_STORE || message.opcode == OP_PARTIAL || message.opcode == OP_POISONED) begin
          store_credits--;
          current_write = message;
          write_slots_left = 4;
          model.record_write(message);
        end else begin
          request_credits--;
          model.record_request(message);
          if (message.opcode == OP_READ) begin
            record.tag = message.tag;
            record.epoch = epoch;
            record.flit_start = stream_generated;
            record.slot_watch = new_watch(stream_generated + 17 + 16*slot);
            record.crc_watch = new_watch(stream_generated + 67);
            record.split = 0;
            record.done = 0;
            latency.push_back(record);
          end
        end
      end
    end
    flit[1:0] = FLIT_PROTOCOL;
    flit = seal(flit);
    if (placed && corrupt_continuation && continuation) begin
      corrupt_continuation = 0;
      corrupt_next_protocol = 1;
    end
    return flit;
  endfunction

  // Turn the first slot that no write waits for into a data slot, which makes
  // the flit malformed. The replay buffer keeps the flit as built.
  function automatic logic [543:0] stray_data_slot(logic [543:0] flit, output bit done);
    logic [543:0] result;
    int waiting;
    result = flit;
    done = 0;
    waiting = flit_first_slots_left;
    for (int slot = 0; slot < 4; slot++) begin
      if (waiting == 0) begin
        result[2 + 2*slot +: 2] = 2'd2;
        done = 1;
        return seal(result);
      end
      waiting--;
    end
    return flit;
  endfunction

  function automatic logic [543:0] idle_flit();
    idle_flits++;
    return seal('0);
  endfunction

  // Next flit of the framed stream
  function automatic logic [543:0] next_flit();
    logic [543:0] flit;
    bit placed;
    bit malformed;
    if (control_queue.size() > 0 && protocol_enabled) begin
      return control_queue.pop_front();
    end
    if (retry_pending && protocol_enabled && !retrain_pending && min_lane_block() > retrain_done_block
        && core_cycle - last_error_cycle >= longint'(RETRY_QUIET_CYCLES)) begin
      retry_pending = 0;
      replay_seq = last_error_seq;
      replaying = replay_seq != tx_seq;
      retries++;
      crc_errors_at_retry = errors_by_kind[1];
      foreach (latency[i]) latency[i].done = 1;
      $display("%0t: RETRY_ACK %0d sent, %0d flits to replay", $realtime, last_error_seq,
               (tx_seq - last_error_seq + 1024) % 1024);
      return control_flit(CONTROL_RETRY_ACK, 10'(last_error_seq), 8'd0, 8'd0);
    end
    if (retry_pending || !protocol_enabled) return idle_flit();
    if (replaying) begin
      flit = replay_buffer[replay_seq];
      replay_seq = (replay_seq + 1) % 1024;
      replaying = replay_seq != tx_seq;
      replayed_flits++;
      return flit;
    end
    if (idle_gap_left > 0 && write_slots_left == 0) begin
      idle_gap_left--;
      return idle_flit();
    end
    flit = build_protocol_flit(placed);
    if (!placed) return idle_flit();
    replay_buffer[tx_seq] = flit;
    tx_seq = (tx_seq + 1) % 1024;
    protocol_flits++;
    idle_gap_left = idle_gap_flits;
    if (corrupt_next_protocol) begin
      corrupt_next_protocol = 0;
      corrupt_done++;
      flit[90] = !flit[90];
    end else if (malform_next_protocol) begin
      flit = stray_data_slot(flit, malformed);
      if (malformed) malform_next_protocol = 0;
    end
    return flit;
  endfunction

  function automatic longint min_lane_block();
    longint lowest;
    lowest = lane_next_block[0];
    for (int i = 1; i < 8; i++) begin
      if (lane_next_block[i] < lowest) lowest = lane_next_block[i];
    end
    return lowest;
  endfunction

  // Ordered-set symbols, the same on every lane
  function automatic logic [127:0] ordered_set(int kind);
    logic [127:0] symbols;
    symbols = '0;
    case (kind)
      BLOCK_SKP: begin
        for (int j = 0; j < 12; j++) symbols[8*j +: 8] = 8'haa;
        symbols[8*12 +: 8] = 8'he1;
      end
      BLOCK_EIEOS: begin
        for (int j = 0; j < 16; j++) symbols[8*j +: 8] = (j % 2 == 0) ? 8'h00 : 8'hff;
      end
      BLOCK_SDS: begin
        symbols[7:0] = 8'he1;
        for (int j = 1; j < 16; j++) symbols[8*j +: 8] = 8'h55;
      end
      BLOCK_TRAINING: begin
        if (standard_training) begin
          symbols[79:0] = 80'h00_06_18_00_00_1e_20_f7_f7_1e;
          for (int j = 10; j < 16; j++) symbols[8*j +: 8] = 8'h4a;
        end else begin
          symbols[7:0] = 8'h1e;
          for (int j = 1; j < 16; j++) symbols[8*j +: 8] = 8'(j * 37);
        end
      end
      default: begin
        symbols[7:0] = 8'h1e;
        for (int j = 1; j < 16; j++) symbols[8*j +: 8] = 8'(j * 37);
      end
    endcase
    return symbols;
  endfunction

  // Training before the SDS: TS1 ordered sets in runs of 32, each run closed
  // by an EIEOS, and SKP ordered sets 1 to 36 blocks apart
  function automatic int next_training_block();
    if (blocks_since_skp >= training_skp_gap) begin
      training_skp_gap = $urandom_range(1, 36);
      return BLOCK_SKP;
    end
    if (script.size() > 0) return script.pop_front();
    training_sets_sent++;
    if (training_sets_sent > 32) begin
      training_sets_sent = 0;
      return BLOCK_EIEOS;
    end
    return BLOCK_TRAINING;
  endfunction

  // Go back from framed blocks to training, as after a link restart
  function automatic void restart_training();
    framing = 0;
    training_sets_sent = 0;
  endfunction

  // Generate the next block, the same on every lane
  // While a lane is out of block lock, an EIEOS follows every 32 blocks, as in
  // training, because the lanes take their block boundary from it.
  function automatic void generate_block();
    int kind;
    int symbols;
    logic [1023:0] payload;
    longint next_position;
    if (standard_training && !framing) kind = next_training_block();
    else if (blocks_since_skp >= skp_interval - 1) kind = BLOCK_SKP;
    else if (script.size() > 0) kind = script.pop_front();
    else if (link_lane_lock != 8'hff && blocks_since_eieos >= 32) kind = BLOCK_EIEOS;
    else if (framing) kind = BLOCK_FRAMED;
    else kind = BLOCK_UNFRAMED;
    payload = '0;
    symbols = 16;
    if (kind == BLOCK_SKP) blocks_since_skp = 0;
    else blocks_since_skp++;
    if (kind == BLOCK_EIEOS) blocks_since_eieos = 0;
    else blocks_since_eieos++;
    if (kind == BLOCK_FRAMED) begin
      while (stream.size() < 128) begin
        logic [543:0] flit;
        flit = next_flit();
        for (int n = 0; n < 68; n++) stream.push_back(flit[8*n +: 8]);
        stream_generated += 68;
      end
      for (int n = 0; n < 128; n++) payload[8*n +: 8] = stream.pop_front();
      for (int i = watch_pending.size() - 1; i >= 0; i--) begin
        if (watch_pending[i].epoch_block == data_blocks_in_epoch) begin
          watch_block[watch_pending[i].id] = blocks_generated;
          watch_pending.delete(i);
        end
      end
      data_blocks_in_epoch++;
    end else if (kind == BLOCK_UNFRAMED) begin
      for (int n = 0; n < 32; n++) payload[32*n +: 32] = $urandom;
    end else begin
      payload[127:0] = ordered_set(kind);
      if (kind == BLOCK_SKP && skp_length_random) begin
        symbols = 4 * $urandom_range(1, 5);
        payload = '0;
        for (int j = 0; j < symbols; j++) payload[8*j +: 8] = 8'haa;
        payload[8*symbols +: 8] = 8'he1;
        symbols = symbols + 4;
      end
      if (framing && stream.size() > 0) begin
        next_position = data_blocks_in_epoch * 128;
        foreach (latency[i]) begin
          if (latency[i].epoch == epoch && latency[i].flit_start < next_position
              && latency[i].flit_start + 68 > next_position)
            latency[i].split = 1;
        end
      end
      if (kind == BLOCK_SDS) begin
        framing = 1;
        epoch++;
        stream.delete();
        stream_generated = 0;
        data_blocks_in_epoch = 0;
        watch_pending.delete();
      end
    end
    block_payload.push_back(payload);
    block_kind.push_back(kind);
    block_symbols.push_back(symbols);
    blocks_generated++;
  endfunction

  // Serialize one block on one lane, sync header first
  function automatic void append_block(int lane);
    logic [193:0] bits;
    logic [7:0] symbol;
    logic [1023:0] payload;
    longint block;
    int kind;
    int symbols;
    block = lane_next_block[lane];
    while (block >= blocks_generated) generate_block();
    payload = block_payload[block - block_base];
    kind = block_kind[block - block_base];
    symbols = block_symbols[block - block_base];

    // Move this lane's first EIEOS after arming a few blocks later
    // The lane's copy of that EIEOS goes out as a training set, and the EIEOS
    // takes the place of a later block of 16 symbols, so the lane gains block
    // lock that many blocks after the others and keeps its bit position.
    if (lane_lock_armed[lane] && link_lane_lock != 8'hff) begin
      if (lane_eieos_wait[lane] < 0 && kind == BLOCK_EIEOS) begin
        lane_eieos_wait[lane] = lane_lock_delay[lane];
        if (lane_eieos_wait[lane] > 0) begin
          kind = BLOCK_TRAINING;
          payload[127:0] = ordered_set(BLOCK_TRAINING);
        end
      end else if (lane_eieos_wait[lane] > 0 && symbols == 16) begin
        lane_eieos_wait[lane]--;
        if (lane_eieos_wait[lane] == 0) begin
          kind = BLOCK_EIEOS;
          payload[127:0] = ordered_set(BLOCK_EIEOS);
        end
      end
      if (lane_eieos_wait[lane] == 0) lane_lock_armed[lane] = 0;
    end
    bits = '0;
    if (kind == BLOCK_FRAMED || kind == BLOCK_UNFRAMED) bits[1:0] = 2'b10;
    else bits[1:0] = 2'b01;
    if (lane_skp_as_data[lane] && kind == BLOCK_SKP) begin
      lane_skp_as_data[lane] = 0;
      bits[1:0] = 2'b10;
    end
    if (lane_skp_bad_header[lane] && kind == BLOCK_SKP) begin
      lane_skp_bad_header[lane] = 0;
      bits[1:0] = 2'b00;
    end
    if (sparse_bad_headers > 0 && (kind == BLOCK_FRAMED || kind == BLOCK_UNFRAMED)
        && (block + 5 * lane) % sparse_bad_headers == 0)
      bits[1:0] = 2'b00;
    if (header_error_period > 0 && (block + 5 * lane) % header_error_period == 0)
      bits[1:0] = 2'b11;
    if (lane_bad_headers[lane] > 0) begin
      lane_bad_headers[lane]--;
      bits[1:0] = (lane_bad_headers[lane] % 2 == 0) ? 2'b00 : 2'b11;
    end
    for (int j = 0; j < symbols; j++) begin
      if (kind == BLOCK_FRAMED || kind == BLOCK_UNFRAMED) begin
        symbol = payload[8*(8*j + lane) +: 8];
        for (int b = 0; b < 8; b++) begin
          symbol[b] = symbol[b] ^ lane_lfsr[lane][22];
          lane_lfsr[lane] = lfsr_advance(lane_lfsr[lane]);
        end
      end else begin
        symbol = payload[8*j +: 8];
        if (kind != BLOCK_SKP) begin
          for (int b = 0; b < 8; b++) lane_lfsr[lane] = lfsr_advance(lane_lfsr[lane]);
        end
      end
      bits[2 + 8*j +: 8] = symbol;
    end
    if (kind == BLOCK_EIEOS) lane_lfsr[lane] = SEEDS[lane];
    for (int id = lane_watch_scan[lane]; id < watch_block.size(); id++) begin
      if (watch_block[id] == block) begin
        lane_watch_bit[lane].push_back(lane_appended[lane] + 2 + 32*watch_row[id] + 31);
        lane_watch_id[lane].push_back(id);
`ifdef LANE_DELAY_PROBE
        lane_watch_index[lane].push_back(watch_index[id]);
        lane_watch_epoch[lane].push_back(watch_epoch[id]);
`endif
        lane_watch_scan[lane] = id + 1;
      end
    end
    lane_bits[lane] = lane_bits[lane] | ({318'd0, bits} << lane_count[lane]);
    lane_count[lane] += 2 + 8 * symbols;
    lane_appended[lane] += 2 + 8 * symbols;
    lane_next_block[lane]++;
    while (block_base < min_lane_block()) begin
      void'(block_payload.pop_front());
      void'(block_kind.pop_front());
      void'(block_symbols.pop_front());
      block_base++;
    end
  endfunction

  function automatic logic [31:0] lane_emit(int lane);
    logic [31:0] word;
    int id;
    while (lane_count[lane] < 32) append_block(lane);
    word = lane_bits[lane][31:0];
    if (lane_prbs_words[lane] > 0) begin
      lane_prbs_words[lane]--;
      for (int b = 0; b < 32; b++) begin
        word[b] = lane_prbs[lane][30] ^ lane_prbs[lane][27];
        lane_prbs[lane] = {lane_prbs[lane][29:0], word[b]};
      end

      // Flip one bit in every third word, outside the generator, so that
      // each flip costs the checker exactly three mismatches
      if (lane_prbs_flips[lane] > 0) begin
        if (lane_prbs_flip_wait[lane] == 0) begin
          word[lane_prbs_flip_bit[lane]] = !word[lane_prbs_flip_bit[lane]];
          lane_prbs_flip_bit[lane] = (lane_prbs_flip_bit[lane] + 1) % 32;
          lane_prbs_flips[lane]--;
          lane_prbs_flip_wait[lane] = 2;
        end else begin
          lane_prbs_flip_wait[lane]--;
        end
      end
    end
    lane_bits[lane] = lane_bits[lane] >> 32;
    lane_count[lane] -= 32;
    lane_emitted[lane] += 32;
    while (lane_watch_bit[lane].size() > 0 && lane_watch_bit[lane][0] < lane_emitted[lane]) begin
      id = lane_watch_id[lane].pop_front();
      void'(lane_watch_bit[lane].pop_front());
`ifdef LANE_DELAY_PROBE
      probe_index[lane].push_back(lane_watch_index[lane].pop_front());
      probe_epoch[lane].push_back(lane_watch_epoch[lane].pop_front());
      probe_cycle[lane].push_back(core_cycle);
`endif
      watch_lanes[id]++;
      if (core_cycle > watch_cycle[id]) watch_cycle[id] = core_cycle;
    end
    return word;
  endfunction

  // Start every lane with its own offset of junk bits, which sets the skew
  function automatic void start_lanes();
    for (int lane = 0; lane < 8; lane++) begin
      lane_lfsr[lane] = SEEDS[lane];
      lane_bits[lane] = '0;
      for (int n = 0; n < lane_offset_bits[lane]; n++) lane_bits[lane][n] = 1'($urandom);
      lane_count[lane] = lane_offset_bits[lane];
      lane_next_block[lane] = 0;
      lane_appended[lane] = longint'(lane_offset_bits[lane]);
      lane_emitted[lane] = 0;
      lane_bad_headers[lane] = 0;
      lane_skp_as_data[lane] = 0;
      lane_skp_bad_header[lane] = 0;
      lane_prbs_words[lane] = 0;
      lane_prbs[lane] = 31'h5a5a_1234 + 31'(lane);
      lane_prbs_flips[lane] = 0;
      lane_prbs_flip_bit[lane] = 0;
      lane_prbs_flip_wait[lane] = 0;
      lane_watch_scan[lane] = 0;
      lane_line_words[lane] = 0.0;
      lane_gap_cycles[lane] = 0;
      lane_lock_armed[lane] = 0;
    end
  endfunction

  // Line words that the PHY can hand over
  // A line slower than rx_clk gives a word on most edges, and a gap in the
  // hand-over leaves its words waiting, so the lane then gives one on every
  // edge until it has caught up with the line.
  function automatic bit line_word_ready(int lane);
    if (line_slow_ppm == 0 && invalid_per_mille == 0 && lane_gap_cycles[lane] == 0) return 1;
    lane_line_words[lane] += 1.0 / (1.0 + (line_slow_ppm + 1000 * invalid_per_mille) * 1.0e-6);
    if (lane_gap_cycles[lane] > 0) begin
      lane_gap_cycles[lane]--;
      return 0;
    end
    if (lane_line_words[lane] < 1.0) return 0;

    // Hold at most one line word back for a word that the PHY marks invalid,
    // so the lane hands it over at its next spare cycle and stays in step.
    // The line runs slower than rx_clk by the invalid rate to give those
    // spare cycles, since a word handed over late can only be made up there.
    if (invalid_per_mille > 0 && lane_line_words[lane] < 2.0 && $urandom_range(999) < invalid_per_mille) return 0;
    lane_line_words[lane] -= 1.0;
    return 1;
  endfunction

  function automatic void hand_over_gap(int lane, int cycles);
    lane_gap_cycles[lane] = cycles;
  endfunction

  function automatic int line_words_waiting(int lane);
    return int'($floor(lane_line_words[lane]));
  endfunction

  // PIPE words, one per rx_clk edge
  for (genvar lane = 0; lane < 8; lane++) begin : lanes
    logic [31:0] word = '0;
    logic valid = 1'b0;

    always @(posedge rx_clk[lane]) begin
      if (!line_word_ready(lane)) begin
        word <= $urandom;
        valid <= 1'b0;
      end else begin
        word <= lane_emit(lane);
        valid <= 1'b1;
      end
    end

    assign pipe_rx_data[32*lane +: 32] = word;
    assign pipe_rx_valid[lane] = valid;
  end

  initial begin
    link_up = 1'b0;
    for (int i = 0; i < 8; i++) errors_by_kind[i] = 0;
  end

  // Count credits, react to link errors and check received control once the
  // first core reset has acted, since flip-flops start at random values
  bit monitoring = 0;

  always @(posedge core_clk) begin
    core_cycle++;
    if (monitoring) begin
      if (link_store_credit) begin
        if (!link_active) fail("store credit returned while the link is down");
        store_credits++;
        if (store_credits > STORE_CREDITS) fail($sformatf("store credits reach %0d", store_credits));
      end
      if (link_req_credit) begin
        if (!link_active) fail("request credit returned while the link is down");
        request_credits++;
        if (request_credits > REQUEST_CREDITS) fail($sformatf("request credits reach %0d", request_credits));
      end
      if (link_err_valid) begin
        errors_by_kind[link_err_kind]++;
        errors_since_reset++;
        if (link_err_kind == 3'd1) crc_errors_since_reset++;
        if (link_err_kind == 3'd0 || link_err_kind == 3'd7) fail($sformatf("link error of kind %0d", link_err_kind));
        if (!errors_expected) fail($sformatf("link error of kind %0d while no fault is injected", link_err_kind));
        $display("%0t: link error kind %0d, expected sequence %0d", $realtime, link_err_kind, link_err_seq);
        if (((tx_seq - int'(link_err_seq) + 1024) % 1024) > 600)
          fail($sformatf("link error reports sequence %0d, next sent is %0d", link_err_seq, tx_seq));
        last_error_seq = int'(link_err_seq);
        last_error_cycle = core_cycle;
        if (link_up) retry_pending = 1;
        if (link_err_kind == 3'd2 || link_err_kind == 3'd3 || link_err_kind == 3'd4) retrain_pending = 1;
      end
      if (retrain_pending && !hold_retraining && link_lane_lock == 8'hff && script.size() == 0) begin
        retrain_pending = 0;
        retrains++;
        script.push_back(BLOCK_EIEOS);
        if (retrain_training_sets > 0) begin
          for (int i = 0; i < retrain_training_sets; i++) script.push_back(BLOCK_TRAINING);
          script.push_back(BLOCK_SKP);
        end
        script.push_back(BLOCK_SDS);
        retrain_done_block = blocks_generated + 64'(skp_interval + 6)
                             + ((retrain_training_sets > 0) ? 64'(retrain_training_sets + 1) : 64'd0);
      end
      if (link_rx_retry_valid) check_north(int'(CONTROL_RETRY_REQ), int'({link_rx_retry_seq, 16'd0}));
      if (link_rx_ack_valid) check_north(int'(CONTROL_ACK), int'({link_rx_ack_seq, 16'd0}));
      if (link_rx_credit_valid) check_north(int'(CONTROL_CREDIT), int'({10'd0, link_rx_credit_rsp, link_rx_credit_data}));
      if (req_valid && req_data[3:0] == REQ_READ) measure_latency(req_data[15:4]);
    end
  end

  function automatic void check_north(int kind, int value);
    int expected_kind;
    int expected_value;
    if (expected_north_kind.size() == 0) begin
      fail($sformatf("control kind %0d passed north that was not sent with a good CRC", kind));
      return;
    end
    expected_kind = expected_north_kind.pop_front();
    expected_value = expected_north_value.pop_front();
    if (kind == int'(CONTROL_CREDIT)) begin
      if (expected_kind != kind || expected_value[15:0] != value[15:0])
        fail($sformatf("control north kind %0d value %h, sent kind %0d value %h", kind, value, expected_kind, expected_value));
    end else if (expected_kind != kind || expected_value[25:16] != value[25:16]) begin
      fail($sformatf("control north kind %0d value %h, sent kind %0d value %h", kind, value, expected_kind, expected_value));
    end
  endfunction

  // Latency of a READ from the pop of its slot's last word. The pop is taken as
  // the earliest core edge at which the slowest lane can present that word,
  // which is latency_delay edges after the first core edge that follows the
  // PIPE word on the slowest lane, so a measured value is never below the true one.
  function automatic void measure_latency(logic [11:0] tag);
    int from_slot;
    int from_crc;
    while (latency.size() > 0 && latency[0].done) void'(latency.pop_front());
    foreach (latency[i]) begin
      if (!latency[i].done && latency[i].tag == tag) begin
        latency[i].done = 1;
        if (watch_lanes[latency[i].slot_watch] != 8 || watch_lanes[latency[i].crc_watch] != 8) return;
        from_slot = int'((core_cycle - 1) - (watch_cycle[latency[i].slot_watch] + 1)) - latency_delay;
        from_crc = int'((core_cycle - 1) - (watch_cycle[latency[i].crc_watch] + 1)) - latency_delay;
        latency_count++;
`ifdef LANE_DELAY_PROBE
        // Compare with the latency from the pop that the probe saw
        begin
          longint slot_key;
          longint crc_key;
          int measured;
          int from_pop;
          int from_crc_pop;
          measured = latency[i].split ? from_crc : from_slot;
          slot_key = (longint'(watch_epoch[latency[i].slot_watch]) << 32) + watch_index[latency[i].slot_watch];
          crc_key = (longint'(watch_epoch[latency[i].crc_watch]) << 32) + watch_index[latency[i].crc_watch];
          if (probe_pop_edge.exists(slot_key) && probe_pop_edge.exists(crc_key)) begin
            from_crc_pop = int'((core_cycle - 1) - probe_pop_edge[crc_key]);
            from_pop = latency[i].split ? from_crc_pop : int'((core_cycle - 1) - probe_pop_edge[slot_key]);
            if (from_pop > probe_latency_max) probe_latency_max = from_pop;
            if (from_crc_pop < probe_latency_min_crc) probe_latency_min_crc = from_crc_pop;
            if (measured - from_pop < probe_excess_min) probe_excess_min = measured - from_pop;
            if (measured - from_pop > probe_excess_max) probe_excess_max = measured - from_pop;
            if (measured > latency_limit || from_pop > latency_limit)
              $display("%0t: read %03h leaves %0d cycles after the pop (%0d after the CRC word's), measured %0d",
                       $realtime, tag, from_pop, from_crc_pop, measured);
          end else begin
            $display("%0t: read %03h, pop of word %0d or %0d of epoch %0d not seen, measured %0d", $realtime, tag,
                     watch_index[latency[i].slot_watch], watch_index[latency[i].crc_watch],
                     watch_epoch[latency[i].slot_watch], measured);
          end
        end
`endif
        if (from_crc > latency_max_crc) latency_max_crc = from_crc;
        if (from_crc < latency_min_crc) latency_min_crc = from_crc;
        if (latency[i].split) begin
          latency_split_count++;
          if (from_crc > latency_max) latency_max = from_crc;
          if (from_crc > latency_limit) latency_failures++;
        end else begin
          if (from_slot > latency_max) latency_max = from_slot;
          if (from_slot > latency_limit) latency_failures++;
        end
        return;
      end
    end
  endfunction

  // Link down and training
  function automatic void link_down();
    link_up = 1'b0;
    protocol_enabled = 0;
    control_queue.delete();
    expected_north_kind.delete();
    expected_north_value.delete();
    replaying = 0;
    retry_pending = 0;
    retrain_pending = 0;
    write_slots_left = 0;
    latency.delete();
    errors_since_reset = 0;
    crc_errors_since_reset = 0;
  endfunction

  task automatic bring_up();
    longint sds_block;
    while (link_lane_lock != 8'hff) @(posedge core_clk);
    $display("%0t: all lanes locked, training", $realtime);
    script.push_back(BLOCK_EIEOS);
    for (int i = 0; i < 4; i++) script.push_back(BLOCK_TRAINING);
    script.push_back(BLOCK_SDS);
    while (script.size() > 0) @(posedge core_clk);
    sds_block = blocks_generated;
    while (min_lane_block() < sds_block + 64'(skp_interval + 4)) @(posedge core_clk);
    store_credits = STORE_CREDITS;
    request_credits = REQUEST_CREDITS;
    tx_seq = 0;
    replay_seq = 0;
    link_up = 1'b1;
    $display("%0t: link_up raised", $realtime);
    while (!link_active) @(posedge core_clk);
    repeat (4) @(posedge core_clk);
    protocol_enabled = 1;
    $display("%0t: link up", $realtime);
  endtask

  function automatic void insert_ordered_set(int kind);
    script.push_back(kind);
  endfunction

  // Delay a lane's block lock by whole blocks, from its next EIEOS on
  function automatic void delay_lock(int lane, int blocks);
    lane_lock_delay[lane] = blocks;
    lane_eieos_wait[lane] = -1;
    lane_lock_armed[lane] = blocks > 0;
  endfunction

  function automatic void corrupt_headers(int lane, int count);
    lane_bad_headers[lane] = count;
  endfunction

  // Send the next SKP ordered set of one lane with a data sync header
  function automatic void skp_as_data(int lane);
    lane_skp_as_data[lane] = 1;
  endfunction

  // Send the next SKP ordered set of one lane with an invalid sync header
  function automatic void skp_bad_header(int lane);
    lane_skp_bad_header[lane] = 1;
  endfunction

  function automatic bit skp_bad_header_sent(int lane);
    return !lane_skp_bad_header[lane];
  endfunction

  // Replace a lane's words by PRBS31 while its blocks go on underneath
  function automatic void send_prbs(int lane, int words);
    lane_prbs_words[lane] = words;
  endfunction

  // Flip single bits of a lane's PRBS words, each bit position in turn
  function automatic void flip_prbs_bits(int lane, int count);
    lane_prbs_flips[lane] = count;
    lane_prbs_flip_wait[lane] = 0;
  endfunction

  function automatic bit idle();
    return pending.size() == 0 && write_slots_left == 0 && !replaying && !retry_pending && !retrain_pending
           && control_queue.size() == 0;
  endfunction

  function automatic int outstanding_stores();
    return STORE_CREDITS - store_credits;
  endfunction

endmodule
