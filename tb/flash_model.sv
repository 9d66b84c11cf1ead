// Flash model on the east ports
module flash_model
  import wcb_reference::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_mode,
  output logic         fill_valid,
  input  logic         fill_ready,
  output logic         fill_kind,
  output logic [3:0]   fill_line,
  output logic [3:0]   fill_gen,
  output logic [5:0]   fill_sector,
  output logic         fill_half,
  output logic [255:0] fill_data,
  input  logic         evict_valid,
  output logic         evict_ready,
  input  logic [1:0]   evict_kind,
  input  logic [39:0]  evict_page,
  input  logic [6:0]   evict_beat,
  input  logic [255:0] evict_data,
  input  logic [31:0]  evict_strb,
  input  logic [11:0]  evict_tag,
  input  logic         evict_poison,
  input  logic         evict_last,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [127:0] req_data
);

  typedef struct packed {
    logic [1:0] kind;
    logic [39:0] page;
    logic [6:0] beat;
    logic [255:0] data;
    logic [31:0] strobes;
    logic [11:0] tag;
    logic poison;
    logic last;
  } beat_t;

  typedef struct packed {
    logic kind;
    logic [3:0] line;
    logic [3:0] generation;
    logic [5:0] sector;
    logic half;
    logic [255:0] data;
  } fill_t;

  // Settings that tests change
  int buffer_depth = 4;
  int req_ready_percent = 100;
  int evict_ready_percent = 100;
  int fill_ready_gap_percent = 0;
  bit hold_req = 0;
  bit hold_evict = 0;
  bit hold_fill = 0;
  bit hold_last_line_beat = 0;
  logic [39:0] hold_line_page = '0;
  int reset_done_delay = 12;
  bit late_reset_done = 0;

  // In-order buffer, as two queues that drain in acceptance order
  logic [127:0] request_buffer [$];
  longint request_order [$];
  beat_t evict_buffer [$];
  longint evict_order [$];
  longint accept_count = 0;

  fill_t fill_queue [$];
  bit presented_from_queue = 0;
  int reset_done_countdown = -1;
  int reset_done_epoch = -1;
  int reset_epoch = 0;

  // Open transfers
  logic [511:0] line_data [64];
  logic [39:0] line_page;
  int line_next_beat = 0;
  logic [255:0] pair_low [4];
  logic [39:0] pair_page [4];
  logic [5:0] pair_sector [4];
  logic [11:0] pair_tag [4];
  logic [31:0] pair_strobes [4];
  bit pair_open [4];
  logic [255:0] read_low [logic [11:0]];

  // Port state
  bit east_open = 0;
  bit reset_sent = 0;
  bit expect_reset = 1;
  bit reset_fell = 0;
  realtime reset_fall_time = 0;
  bit reset_rose = 0;
  bit risen_since_fall = 0;
  bit reset_released = 0;
  int edges_since_fall = 0;
  int edges_since_rise = 0;
  int fill_ready_low_run = 0;
  logic previous_evict_valid = 0;
  logic previous_evict_ready = 0;
  beat_t previous_beat;
  logic previous_req_valid = 0;
  logic previous_req_ready = 0;
  logic [127:0] previous_req;

  // Eviction in progress and its page
  bit fill_open = 0;
  logic [39:0] fill_page;
  bit stream_open = 0;
  logic [39:0] stream_page;

  // Counts
  int lines_accepted = 0;
  int fills = 0;
  int fill_beats_sent = 0;
  int read_pairs = 0;
  int flush_pairs = 0;
  int write_pairs = 0;
  int requests_accepted = 0;
  int reads_others_accepted = 0;
  int reset_dones_sent = 0;
  int stale_reset_dones = 0;
  int stale_fill_beats = 0;

  function automatic void fail(string text);
    model.fail(text);
  endfunction

  // Late answer to one FILL
  // A FILL taken while late_fill_armed is answered only when a FILL for the
  // same line is accepted later, just ahead of that FILL's own answer, or
  // when the test releases it.
  bit late_fill_armed = 0;
  bit late_fill_held = 0;
  logic [39:0] late_fill_page;
  logic [3:0] late_fill_line;
  logic [3:0] late_fill_generation;
  logic [63:0] late_fill_mask;
  fill_t late_fill_beats [$];
  bit late_fill_reuse_seen = 0;
  logic [39:0] late_fill_reuse_page;
  logic [3:0] late_fill_reuse_generation;
  int late_fill_between = 0;

  function automatic void release_late_fill();
    foreach (late_fill_beats[i]) fill_queue.push_back(late_fill_beats[i]);
    late_fill_beats.delete();
    late_fill_held = 0;
  endfunction

  // Hold the armed FILL's beats aside, or send them ahead of the line's next FILL
  function automatic void late_fill_request(logic [127:0] request, fill_t beats [$], output bit taken);
    taken = 0;
    if (late_fill_armed) begin
      late_fill_armed = 0;
      late_fill_held = 1;
      late_fill_page = request[51:12];
      late_fill_line = request[7:4];
      late_fill_generation = request[11:8];
      late_fill_mask = request[115:52];
      late_fill_between = 0;
      late_fill_reuse_seen = 0;
      late_fill_beats = beats;
      taken = 1;
    end else if (late_fill_held && request[7:4] == late_fill_line && request[51:12] != late_fill_page) begin
      late_fill_reuse_seen = 1;
      late_fill_reuse_page = request[51:12];
      late_fill_reuse_generation = request[11:8];
      release_late_fill();
    end else if (late_fill_held) begin
      late_fill_between++;
    end
  endfunction

  // Stop one page's line stream at its last beat while a test holds it there,
  // which needs a ready that looks at the beat offered
  logic evict_ready_next;

  assign evict_ready = evict_ready_next
                       && !(hold_last_line_beat && evict_valid && evict_kind == EVICT_LINE && evict_beat == 7'd127
                            && evict_page == hold_line_page);

  function automatic beat_t current_beat();
    beat_t beat;
    beat.kind = evict_kind;
    beat.page = evict_page;
    beat.beat = evict_beat;
    beat.data = evict_data;
    beat.strobes = evict_strb;
    beat.tag = evict_tag;
    beat.poison = evict_poison;
    beat.last = evict_last;
    return beat;
  endfunction

  initial begin
    fill_valid = 0;
    fill_kind = 0;
    fill_line = 0;
    fill_gen = 0;
    fill_sector = 0;
    fill_half = 0;
    fill_data = '0;
    evict_ready_next = 0;
    req_ready = 0;
    for (int i = 0; i < 4; i++) pair_open[i] = 0;
  end

  // Rules at the moment of acceptance
  function automatic void accept_request(logic [127:0] request);
    logic [3:0] kind;
    kind = request[3:0];
    requests_accepted++;
    if (expect_reset) begin
      if (request != 128'd15) fail($sformatf("first message after core reset is %032h, not RESET", request));
      expect_reset = 0;
      reset_sent = 1;
    end else if (reset_sent && !east_open) begin
      fail($sformatf("message %032h sent before RESET_DONE", request));
    end
    if (kind == REQ_READ || kind == REQ_OTHER) reads_others_accepted++;
    if (kind == REQ_FILL) begin
      if (fill_open) fail($sformatf("FILL for page %010h while the eviction of %010h is not finished",
                                    request[51:12], fill_page));
      if (stream_open) fail($sformatf("FILL for page %010h while page %010h streams", request[51:12], stream_page));
      if (request[7:6] != request[13:12]) fail($sformatf("FILL line %0d is not in the set of page %010h",
                                                         request[7:4], request[51:12]));
      if (request[127:116] != 0) fail($sformatf("FILL %032h has nonzero bits 127:116", request));
      if (request[115:52] == 0) fail($sformatf("FILL %032h has an empty missing mask", request));
      for (int i = 2; i < 4; i++) begin
        if (pair_open[i] && pair_page[i] == request[51:12])
          fail($sformatf("FILL for page %010h while its %s pair is half accepted", request[51:12], i == 2 ? "WRITE" : "FLUSH"));
      end
      if (evict_valid && !evict_ready && (evict_kind == EVICT_WRITE || evict_kind == EVICT_FLUSH)
          && evict_page == request[51:12])
        fail($sformatf("FILL for page %010h while a FLUSH or WRITE beat of it waits", request[51:12]));
      fill_open = 1;
      fill_page = request[51:12];
      fills++;
    end
    if ((kind == REQ_WRITE || kind == REQ_POISON) && page_busy(request[61:22]))
      fail($sformatf("write of page %010h passes east while that page is filling or streaming", request[61:22]));
  endfunction

  function automatic bit page_busy(logic [39:0] page);
    return (fill_open && fill_page == page) || (stream_open && stream_page == page);
  endfunction

  function automatic void accept_beat(beat_t beat);
    int index;
    index = int'(beat.kind);
    if (!east_open) fail($sformatf("eviction beat of kind %0d before RESET_DONE", beat.kind));
    if (beat.kind != EVICT_WRITE && beat.strobes != '1) fail($sformatf("beat of kind %0d with strobes %08h", beat.kind, beat.strobes));
    if (beat.kind != EVICT_WRITE && beat.poison) fail($sformatf("beat of kind %0d marked poisoned", beat.kind));
    if ((beat.kind == EVICT_LINE || beat.kind == EVICT_FLUSH) && beat.tag != 0)
      fail($sformatf("beat of kind %0d with tag %03h", beat.kind, beat.tag));
    if (beat.kind == EVICT_LINE) begin
      if (beat.beat == 0) begin
        if (stream_open) fail($sformatf("LINE stream of %010h starts inside the stream of %010h", beat.page, stream_page));
        if (fill_open && fill_page != beat.page)
          fail($sformatf("LINE stream of %010h while page %010h is filling", beat.page, fill_page));
        stream_open = 1;
        stream_page = beat.page;
      end else if (!stream_open || stream_page != beat.page) begin
        fail($sformatf("LINE beat %0d of %010h outside its stream", beat.beat, beat.page));
      end
      if (beat.last != (beat.beat == 7'd127)) fail($sformatf("LINE beat %0d with last %0d", beat.beat, beat.last));
      if (beat.last) begin
        stream_open = 0;
        if (fill_open && fill_page == beat.page) fill_open = 0;
        lines_accepted++;
      end
      return;
    end
    if ((beat.kind == EVICT_WRITE || beat.kind == EVICT_FLUSH) && page_busy(beat.page))
      fail($sformatf("%s beat of page %010h while that page is filling or streaming",
                     beat.kind == EVICT_WRITE ? "WRITE" : "FLUSH", beat.page));
    if (beat.last != beat.beat[0]) fail($sformatf("beat of kind %0d half %0d with last %0d", beat.kind, beat.beat[0], beat.last));
    if (beat.kind == EVICT_READ) return;
    if (!beat.beat[0]) begin
      if (pair_open[index]) fail($sformatf("beat pair of kind %0d starts again before its half 1", beat.kind));
      pair_open[index] = 1;
      pair_page[index] = beat.page;
      pair_sector[index] = beat.beat[6:1];
    end else begin
      if (!pair_open[index] || pair_page[index] != beat.page || pair_sector[index] != beat.beat[6:1])
        fail($sformatf("half 1 of kind %0d for %010h sector %0d without its half 0", beat.kind, beat.page, beat.beat[6:1]));
      pair_open[index] = 0;
      if (beat.kind == EVICT_WRITE) write_pairs++;
      if (beat.kind == EVICT_FLUSH) flush_pairs++;
    end
  endfunction

  // Apply in acceptance order, and check data against the model
  function automatic void process_request(logic [127:0] request);
    logic [3:0] kind;
    fill_t beat;
    kind = request[3:0];
    case (kind)
      REQ_FILL: begin
        fill_t answer [$];
        bit late;
        for (int sector = 0; sector < 64; sector++) begin
          if (request[52 + sector]) begin
            for (int half = 0; half < 2; half++) begin
              beat.kind = 1'b0;
              beat.line = request[7:4];
              beat.generation = request[11:8];
              beat.sector = sector[5:0];
              beat.half = half[0];
              beat.data = model.flash_read({request[51:12], sector[5:0]})[256*half +: 256];
              answer.push_back(beat);
            end
          end
        end
        late_fill_request(request, answer, late);
        if (!late) begin
          foreach (answer[i]) fill_queue.push_back(answer[i]);
        end
      end
      REQ_READ, REQ_OTHER: model.check_request(request);
      REQ_WRITE, REQ_POISON: model.check_write_message(request);
      REQ_RESET: begin
        fill_queue.delete();
        late_fill_beats.delete();
        late_fill_held = 0;
        presented_from_queue = 0;
        line_next_beat = 0;
        read_low.delete();
        for (int i = 0; i < 4; i++) pair_open[i] = 0;
        model.rebase();
        reset_done_countdown = reset_done_delay;
        reset_done_epoch = reset_epoch;
      end
      default: fail($sformatf("request of unknown kind %0d: %032h", kind, request));
    endcase
  endfunction

  function automatic void process_beat(beat_t beat);
    int index;
    index = int'(beat.kind);
    case (beat.kind)
      EVICT_LINE: begin
        if (beat.beat == 0) line_page = beat.page;
        if (beat.beat != 7'(line_next_beat) || beat.page != line_page)
          fail($sformatf("LINE beat %0d of %010h out of order, expected beat %0d of %010h",
                         beat.beat, beat.page, line_next_beat, line_page));
        line_data[beat.beat[6:1]][256*beat.beat[0] +: 256] = beat.data;
        line_next_beat = (beat.beat == 7'd127) ? 0 : int'(beat.beat) + 1;
        if (beat.beat == 7'd127) model.check_line(line_page, line_data);
      end
      EVICT_READ: begin
        if (!beat.beat[0]) begin
          read_low[beat.tag] = beat.data;
        end else if (!read_low.exists(beat.tag)) begin
          fail($sformatf("READ data half 1 of tag %03h without half 0", beat.tag));
        end else begin
          model.check_read_data(beat.tag, {beat.page, beat.beat[6:1]}, {beat.data, read_low[beat.tag]});
          read_low.delete(beat.tag);
          read_pairs++;
        end
      end
      default: begin
        if (!beat.beat[0]) begin
          pair_low[index] = beat.data;
          pair_strobes[index] = beat.strobes;
          pair_tag[index] = beat.tag;
        end else if (beat.kind == EVICT_FLUSH) begin
          model.check_flush({beat.page, beat.beat[6:1]}, {beat.data, pair_low[index]});
        end else begin
          if (beat.tag != pair_tag[index]) fail($sformatf("WRITE halves with tags %03h and %03h", pair_tag[index], beat.tag));
          model.check_write_data({beat.page, beat.beat[6:1]}, beat.tag, {beat.data, pair_low[index]},
                                 {beat.strobes, pair_strobes[index]}, beat.poison);
        end
      end
    endcase
  endfunction

  always @(negedge core_rst_n) begin
    reset_fell = 1;
    reset_fall_time = $realtime;
  end

  always @(posedge core_rst_n) reset_rose = 1;

  // Neither in reset nor in the edges around it where old and reset state meet
  function automatic bit settled();
    return core_rst_n && risen_since_fall && edges_since_rise > 6 && edges_since_fall > 6;
  endfunction

  always @(posedge core_clk) begin
    beat_t beat;
    bit request_accepted;
    bit beat_accepted;

    // Track core reset as the logic sees it, in reset from the third edge after
    // the fall and out of it at the fourth or fifth edge after the rise
    // An edge at the instant of the fall samples the synchronizer before it, so
    // the count starts at the next edge whichever process runs first.
    if (reset_fell && $realtime > reset_fall_time) begin
      reset_fell = 0;
      edges_since_fall = 0;
      risen_since_fall = 0;
    end

    // Hold the count while shift mode keeps core_clk from the logic
    // A reset held through shift mode is counted from its end. The scan_clk
    // pulses of the bring-up have reset the logic by then, so the checks only
    // start later than they could.
    if (scan_mode && !core_rst_n) edges_since_fall = 0;
    if (reset_rose) begin
      reset_rose = 0;
      reset_released = 1;
      edges_since_rise = 0;
      risen_since_fall = 1;
    end
    if (edges_since_fall < 1000 && !scan_mode) edges_since_fall++;
    if (edges_since_rise < 1000) edges_since_rise++;
    if (edges_since_fall == 4) begin
      expect_reset = 1;
      reset_sent = 0;
      east_open = 0;
      fill_open = 0;
      stream_open = 0;
      reset_epoch++;
      if (!late_reset_done) reset_done_countdown = -1;
    end
    if (edges_since_fall >= 4 && (!risen_since_fall || edges_since_rise <= 4)) begin
      if (fill_ready) fail("fill_ready high during core reset");
      if (evict_valid) fail("evict_valid high during core reset");
      if (req_valid) fail("req_valid high during core reset");
    end

    // Check that valid and fields hold until accepted
    beat = current_beat();
    if (previous_evict_valid && !previous_evict_ready && settled()) begin
      if (!evict_valid || beat != previous_beat) fail("eviction beat changed or withdrawn before acceptance");
    end
    if (previous_req_valid && !previous_req_ready && settled()) begin
      if (!req_valid || req_data != previous_req) fail("request changed or withdrawn before acceptance");
    end
    previous_evict_valid = evict_valid;
    previous_evict_ready = evict_ready;
    previous_beat = beat;
    previous_req_valid = req_valid;
    previous_req_ready = req_ready;
    previous_req = req_data;

    // Accept, beats ahead of a request of the same cycle
    beat_accepted = evict_valid && evict_ready;
    request_accepted = req_valid && req_ready;
    if (beat_accepted) begin
      accept_beat(beat);
      evict_buffer.push_back(beat);
      evict_order.push_back(accept_count++);
    end
    if (request_accepted) begin
      accept_request(req_data);
      request_buffer.push_back(req_data);
      request_order.push_back(accept_count++);
    end
    if (reset_sent && !east_open && !request_accepted && req_valid && settled())
      fail("req_valid before RESET_DONE");
    if ((expect_reset || (reset_sent && !east_open)) && evict_valid && settled())
      fail("evict_valid before RESET_DONE");

    // Drain one item a cycle
    if (request_buffer.size() > 0 && (evict_buffer.size() == 0 || request_order[0] < evict_order[0])) begin
      process_request(request_buffer.pop_front());
      void'(request_order.pop_front());
    end else if (evict_buffer.size() > 0) begin
      process_beat(evict_buffer.pop_front());
      void'(evict_order.pop_front());
    end

    // Drive the fill port
    if (fill_valid && fill_ready) begin
      if (fill_kind && reset_sent && reset_done_epoch == reset_epoch) begin
        east_open = 1;
        reset_dones_sent++;
      end else if (fill_kind) begin
        stale_reset_dones++;
      end else begin
        fill_beats_sent++;
        if (!east_open) stale_fill_beats++;
        if (presented_from_queue) void'(fill_queue.pop_front());
      end
      presented_from_queue = 0;
    end
    if (settled() && edges_since_rise > 8) begin
      if (!fill_ready) fill_ready_low_run++;
      else fill_ready_low_run = 0;
      if (fill_ready_low_run > 4) fail("fill_ready low for more than 4 cycles outside core reset");
    end else begin
      fill_ready_low_run = 0;
    end
    if (reset_done_countdown > 0) reset_done_countdown--;
    if (!(fill_valid && !fill_ready)) begin
      if (reset_done_countdown == 0) begin
        reset_done_countdown = -1;
        fill_valid <= 1;
        fill_kind <= 1;
        fill_line <= 0;
        fill_gen <= 0;
        fill_sector <= 0;
        fill_half <= 0;
        fill_data <= '0;
      end else if (fill_queue.size() > 0 && !hold_fill
                   && !(fill_ready_gap_percent > 0 && fill_queue[0].half == 0
                        && $urandom_range(99) < fill_ready_gap_percent)) begin
        presented_from_queue = 1;
        fill_valid <= 1;
        fill_kind <= 0;
        fill_line <= fill_queue[0].line;
        fill_gen <= fill_queue[0].generation;
        fill_sector <= fill_queue[0].sector;
        fill_half <= fill_queue[0].half;
        fill_data <= fill_queue[0].data;
      end else begin
        fill_valid <= 0;
      end
    end

    // Set the readies for the next cycle, each from its own queue, and none
    // before the first core reset has acted on flip-flops that start at random values
    req_ready <= reset_released && !hold_req && request_buffer.size() < buffer_depth
                 && (req_ready_percent >= 100 || $urandom_range(99) < req_ready_percent);
    evict_ready_next <= reset_released && !hold_evict && evict_buffer.size() < buffer_depth
                        && (evict_ready_percent >= 100 || $urandom_range(99) < evict_ready_percent);
  end

  function automatic bit drained();
    return request_buffer.size() == 0 && evict_buffer.size() == 0 && fill_queue.size() == 0;
  endfunction

endmodule
