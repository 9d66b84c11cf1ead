// WCB eviction engine
module eviction_engine (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic [15:0]            ls_valid,
  input  logic [15:0][1:0]       ls_state,
  output logic [3:0]             page_line,
  input  logic [39:0]            page,
  output logic                   page_busy,
  input  logic [15:0]            full_dirty,
  input  logic [63:0]            victim_present,
  input  logic [3:0][3:0][1:0]   lru_rank,
  input  logic [15:0]            idle_due,
  input  logic [15:0]            age_due,

  input  logic                   miss_valid,
  input  logic [1:0]             miss_set,
  input  logic                   partial_busy,
  input  logic                   cfg_flush,
  input  logic                   fw_pending,
  input  logic [39:0]            fw_page,
  input  logic [15:0]            held_line,
  input  logic [15:0]            hold_arriving,
  input  logic                   east_open,
  input  logic                   mask_busy,
  input  logic                   lookup_borrow,

  output logic                   evict_start,
  output logic                   evict_fill,
  output logic                   evict_stream,
  output logic                   evict_free,
  output logic [3:0]             evict_line,

  output logic                   filling,
  output logic [3:0]             victim,
  output logic [3:0]             filling_gen,
  output logic [3:0]             start_gen,
  output logic                   fillreq_valid,
  input  logic                   fillreq_ready,
  input  logic                   fill_accepted,
  output logic [127:0]           fillreq_data,
  input  logic                   fill_present,
  input  logic [5:0]             fill_sector,

  output logic                   stream_valid,
  output logic [2:0]             stream_bank,
  output logic [7:0]             stream_row,
  input  logic                   stream_grant,
  output logic [39:0]            victim_page,
  output logic [6:0]             stream_beat,
  input  logic                   line_done,

  output logic                   stat_flush_busy,
  output logic [4:0]             stat_lines_valid,
  output logic [31:0]            stat_evictions
);

  localparam logic [1:0] STATE_VALID = 2'd0;
  localparam logic [3:0] KIND_FILL = 4'd1;

  typedef enum logic [2:0] {
    ENGINE_IDLE,
    ENGINE_FILLING,
    ENGINE_WAIT,
    ENGINE_STREAMING,
    ENGINE_DRAIN,
    ENGINE_END
  } engine_state_t;

  engine_state_t engine_state;

  // lines that can be chosen
  logic [15:0] line_ready;
  logic [15:0] flush_mask;

  always_comb begin
    for (int line = 0; line < 16; line++) begin
      line_ready[line] = ls_valid[line] & (ls_state[line] == STATE_VALID);
    end
  end

  // flush every line valid when it is requested, until it is freed
  logic [15:0] freed;

  always_comb begin
    for (int line = 0; line < 16; line++) begin
      freed[line] = evict_free & (victim == 4'(line));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_mask <= '0;
    end else if (cfg_flush) begin
      flush_mask <= ls_valid & ~freed;
    end else begin
      flush_mask <= flush_mask & ~freed;
    end
  end

  assign stat_flush_busy = |flush_mask;

  // The victim of a miss is the least recently used line of its set that is
  // neither filling nor streaming.
  logic [1:0] miss_way;
  logic       miss_found;
  logic [1:0] miss_rank;

  always_comb begin
    miss_way = '0;
    miss_found = 1'b0;
    miss_rank = '0;
    for (int way = 0; way < 4; way++) begin
      if (line_ready[4 * miss_set + way] && (!miss_found || lru_rank[miss_set][way] > miss_rank)) begin
        miss_way = 2'(way);
        miss_found = 1'b1;
        miss_rank = lru_rank[miss_set][way];
      end
    end
  end

  // other triggers: flush, age limit, fully dirty and idle
  logic [15:0] trigger;
  logic [3:0]  trigger_line;

  always_comb begin
    for (int line = 0; line < 16; line++) begin
      trigger[line] = line_ready[line] & (flush_mask[line] | age_due[line] | (idle_due[line] & full_dirty[line]));
    end
    trigger_line = '0;
    for (int line = 15; line >= 0; line--) begin
      if (trigger[line]) begin
        trigger_line = 4'(line);
      end
    end
  end

  // register the choice, then start if the line is still ready
  // A store that waits for a way asks for no eviction while a line of its set
  // is being evicted or starts, or while a way of its set is invalid but held
  // by a read. Either gives the store a way, and a choice made in the cycle of
  // the free would otherwise start a second eviction for the same store.
  logic       pick_valid;
  logic [3:0] pick_line;
  logic [3:0] set_valid;
  logic       set_busy;
  logic       miss_pick;

  always_comb begin
    set_valid = '0;
    for (int set = 0; set < 4; set++) begin
      if (miss_set == 2'(set)) begin
        set_valid = ls_valid[4 * set +: 4];
      end
    end
  end

  assign set_busy = ((engine_state != ENGINE_IDLE) & (victim[3:2] == miss_set))
                  | (evict_start & (pick_line[3:2] == miss_set));
  assign miss_pick = miss_valid & miss_found & (&set_valid) & ~set_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= miss_pick | |trigger;
    end
  end

  always_ff @(posedge clk) begin
    pick_line <= miss_pick ? {miss_set, miss_way} : trigger_line;
  end

  // No eviction starts while a partial write is at M1, because the FILL's
  // missing mask would not include a sector that the write clears.
  assign evict_start = (engine_state == ENGINE_IDLE) & pick_valid & line_ready[pick_line] & ~partial_busy;
  assign evict_fill = ~full_dirty[pick_line];

  // FILL request with a new generation
  // The line and generation that a start would load go to the fill receiver
  // beside the current ones, so that it can compare a beat one cycle ahead
  // and let evict_start only choose between the two results.
  logic       fill_sent;
  logic       fill_taken;

  assign start_gen = evict_fill ? filling_gen + 4'd1 : filling_gen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filling_gen <= '0;
    end else if (evict_start) begin
      filling_gen <= start_gen;
    end
  end

  assign page_line = pick_line;
  assign page_busy = evict_start;

  always_ff @(posedge clk) begin
    if (evict_start) begin
      victim <= pick_line;
      victim_page <= page;
    end
  end

  // No FILL leaves while a FLUSH or WRITE beat of its page waits east. Its
  // missing mask can only shrink while it waits, as stores land, and a FILL
  // whose mask has emptied is not sent at all.
  logic complete;

  assign complete = &victim_present;
  assign filling = engine_state == ENGINE_FILLING;
  assign fillreq_valid = filling & ~fill_sent & ~complete & ~(fw_pending & (fw_page == victim_page)) & ~lookup_borrow;
  assign fillreq_data = {12'd0, ~victim_present, victim_page, filling_gen, victim, KIND_FILL};

  // track the sectors whose fill beats are owed
  // Until the FILL is handed over, the mask follows the missing sectors, so
  // that it holds the FILL's own mask without a load enable from req_ready.
  // Each half 1 taken from the east side then clears its sector.
  logic        owed_clk;
  logic [63:0] owed;
  logic [63:0] owed_clear;
  logic        fill_owed;

  always_comb begin
    for (int sector = 0; sector < 64; sector++) begin
      owed_clear[sector] = fill_present & (fill_sector == 6'(sector));
    end
  end

  clock_gate owed_gate (
    .clk         (clk),
    .enable      ((filling & ~fill_sent) | fill_present),
    .test_enable (scan_en),
    .gated_clk   (owed_clk)
  );

  always_ff @(posedge owed_clk) begin
    if (filling && !fill_sent) begin
      owed <= ~victim_present;
    end else begin
      owed <= owed & ~owed_clear;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_owed <= 1'b0;
    end else if (filling && !fill_sent) begin
      fill_owed <= ~complete;
    end else begin
      fill_owed <= |(owed & ~owed_clear);
    end
  end

  // A line streams once every sector is present and, if its FILL was handed
  // to the request arbiter, the FILL has been accepted east and every beat of
  // its answer has been taken. A FILL therefore never leaves while beats of an
  // earlier one are owed, however late the east side answers.
  assign evict_stream = filling & complete & (~fill_sent | (fill_taken & ~fill_owed)) & ~lookup_borrow;

  // stream 128 beats after two cycles, so that the last store merged before
  // the change has written both halves
  logic [1:0] wait_count;
  logic [6:0] beat;

  assign stream_valid = (engine_state == ENGINE_STREAMING) & east_open;
  assign stream_bank = beat[3:1];
  assign stream_row = {victim, beat[6:4], beat[0]};
  assign stream_beat = beat;

  // free the line when its last beat is accepted and no read holds it
  assign evict_free = (engine_state == ENGINE_END) & ~held_line[victim] & ~hold_arriving[victim] & ~mask_busy;
  assign evict_line = evict_start ? pick_line : victim;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_state <= ENGINE_IDLE;
      fill_sent <= 1'b0;
      fill_taken <= 1'b0;
      wait_count <= '0;
      beat <= '0;
    end else begin
      case (engine_state)
        ENGINE_IDLE: begin
          if (evict_start) begin
            engine_state <= evict_fill ? ENGINE_FILLING : ENGINE_WAIT;
            fill_sent <= 1'b0;
            fill_taken <= 1'b0;
            wait_count <= 2'd2;
          end
        end
        ENGINE_FILLING: begin
          if (fillreq_valid && fillreq_ready) begin
            fill_sent <= 1'b1;
          end
          if (fill_accepted) begin
            fill_taken <= 1'b1;
          end
          if (evict_stream) begin
            engine_state <= ENGINE_WAIT;
          end
        end
        ENGINE_WAIT: begin
          wait_count <= wait_count - 2'd1;
          if (wait_count == 2'd1) begin
            engine_state <= ENGINE_STREAMING;
            beat <= '0;
          end
        end
        ENGINE_STREAMING: begin
          if (stream_grant) begin
            beat <= beat + 7'd1;
            if (beat == 7'd127) begin
              engine_state <= ENGINE_DRAIN;
            end
          end
        end
        ENGINE_DRAIN: begin
          if (line_done) begin
            engine_state <= ENGINE_END;
          end
        end
        default: begin
          if (evict_free) begin
            engine_state <= ENGINE_IDLE;
          end
        end
      endcase
    end
  end

  // count streamed lines and valid lines
  logic [4:0] lines_valid;

  always_comb begin
    lines_valid = '0;
    for (int line = 0; line < 16; line++) begin
      lines_valid = lines_valid + 5'(ls_valid[line]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_evictions <= '0;
      stat_lines_valid <= '0;
    end else begin
      if (evict_free) begin
        stat_evictions <= stat_evictions + 32'd1;
      end
      stat_lines_valid <= lines_valid;
    end
  end

endmodule
