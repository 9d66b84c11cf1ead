// WCB line state
module line_state (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   store_update,
  input  logic [3:0]             store_line,
  input  logic                   store_alloc,
  input  logic [37:0]            store_tag,
  input  logic                   store_newer,
  input  logic [5:0]             store_sector,

  input  logic                   clear_valid,
  input  logic [3:0]             clear_line,
  input  logic [5:0]             clear_sector,

  input  logic                   fill_present,
  input  logic [5:0]             fill_sector,

  input  logic                   evict_start,
  input  logic                   evict_fill,
  input  logic                   evict_stream,
  input  logic                   evict_free,
  input  logic [3:0]             evict_line,
  input  logic [3:0]             start_line,

  input  logic [3:0]             lookup_line,
  input  logic [5:0]             lookup_sector,
  output logic                   lookup_dirty,
  output logic                   fill_dirty,
  input  logic [3:0]             page_line,
  output logic [39:0]            page,

  input  logic [15:0]            age_limit,
  input  logic [15:0]            idle_interval,

  output logic [15:0]            ls_valid,
  output logic [15:0][1:0]       ls_state,
  output logic [15:0][37:0]      ls_tag,
  output logic [15:0][63:0]      ls_dirty,
  output logic [15:0][63:0]      ls_present,
  output logic [15:0]            ls_newer,
  output logic [63:0]            victim_present,
  output logic [15:0]            full_dirty,
  output logic [3:0][3:0][1:0]   lru_rank,
  output logic [15:0]            idle_due,
  output logic [15:0]            age_due
);

  localparam logic [1:0] STATE_VALID = 2'd0;
  localparam logic [1:0] STATE_FILLING = 2'd1;
  localparam logic [1:0] STATE_STREAMING = 2'd2;

  // One sector decode serves every line, since only the line being updated
  // is clocked. Stores and partial writes never meet in a cycle, and a free,
  // like the reset, clears the whole mask, so the eviction engine frees no
  // line in a cycle with an update.
  logic        mask_all;
  logic [5:0]  update_sector;
  logic [63:0] update_keep;
  logic [63:0] update_set;

  assign mask_all = ~rst_n | evict_free;
  assign update_sector = store_update ? store_sector : clear_sector;

  always_comb begin
    for (int sector = 0; sector < 64; sector++) begin
      update_keep[sector] = ~mask_all & (update_sector != 6'(sector));
      update_set[sector] = rst_n & store_update & (update_sector == 6'(sector));
    end
  end

  // Count cycles for the idle check in the low 17 bits and 64-cycle units
  // for the age check in the high 17.
  logic [22:0] time_count;
  logic [22:0] time_next;
  logic [16:0] now;
  logic [16:0] now_age;

  always_ff @(posedge clk) begin
    time_count <= time_next;
  end

  assign now = time_count[16:0];
  assign now_age = time_count[22:6];

  logic [15:0][16:0] idle_stamp;
  logic [15:0][16:0] age_stamp;
  logic [15:0]       victim_select;

  for (genvar l = 0; l < 16; l++) begin : g_line
    logic        store_here;
    logic        alloc_here;
    logic        clear_here;
    logic        evict_here;
    logic        free_here;
    logic        mask_clk;
    logic        tag_clk;
    logic        stamp_clk;
    logic [37:0] tag;
    logic [63:0] dirty;
    logic [16:0] stamp;
    logic [16:0] born;

    assign store_here = store_update & (store_line == 4'(l));
    assign alloc_here = store_here & store_alloc;
    assign clear_here = clear_valid & (clear_line == 4'(l));
    assign evict_here = evict_line == 4'(l);
    assign free_here = evict_free & victim_select[l];

    // valid, state and newer copy
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ls_valid[l] <= 1'b0;
        ls_newer[l] <= 1'b0;
      end else begin
        if (alloc_here) begin
          ls_valid[l] <= 1'b1;
          ls_newer[l] <= store_newer;
        end else if (free_here) begin
          ls_valid[l] <= 1'b0;
        end else if (evict_free && evict_line[3:2] == 2'(l / 4)) begin
          ls_newer[l] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (alloc_here) begin
        ls_state[l] <= STATE_VALID;
      end else if (evict_start && evict_here) begin
        ls_state[l] <= evict_fill ? STATE_FILLING : STATE_STREAMING;
      end else if (evict_stream && evict_here) begin
        ls_state[l] <= STATE_STREAMING;
      end
    end

    // The dirty mask is clocked only for its own line.
    clock_gate mask_gate (
      .clk         (clk),
      .enable      (store_here | clear_here | free_here | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (mask_clk)
    );

    always_ff @(posedge mask_clk) begin
      dirty <= (dirty & update_keep) | update_set;
    end

    // tag and birth time, loaded at allocation
    clock_gate tag_gate (
      .clk         (clk),
      .enable      (alloc_here),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag <= store_tag;
      born <= now_age;
    end

    // time of the last store
    clock_gate stamp_gate (
      .clk         (clk),
      .enable      (store_here),
      .test_enable (scan_en),
      .gated_clk   (stamp_clk)
    );

    always_ff @(posedge stamp_clk) begin
      stamp <= now;
    end

    // Register the fully dirty flag, so that the eviction start reads a
    // flip-flop and not a reduction of the mask. It is a cycle late, which
    // only makes a line that a store has just completed start as FILLING
    // with nothing missing.
    always_ff @(posedge clk) begin
      full_dirty[l] <= &dirty;
    end

    assign ls_tag[l] = tag;
    assign ls_dirty[l] = dirty;
    assign idle_stamp[l] = stamp;
    assign age_stamp[l] = born;
  end

  // The line being evicted keeps its fill progress, which is all ones once it
  // streams. Every other valid line is present exactly where it is dirty. The
  // victim's decode also frees the line, since a free comes only at the end
  // of its eviction.
  logic [63:0] filled;
  logic [63:0] fill_mask;

  always_comb begin
    for (int sector = 0; sector < 64; sector++) begin
      fill_mask[sector] = fill_sector == 6'(sector);
    end
  end

  always_ff @(posedge clk) begin
    for (int line = 0; line < 16; line++) begin
      if (!rst_n) begin
        victim_select[line] <= 1'b0;
      end else if (evict_start) begin
        victim_select[line] <= evict_line == 4'(line);
      end else if (evict_free) begin
        victim_select[line] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (evict_start) begin
      filled <= {64{~evict_fill}};
    end else if (evict_stream) begin
      filled <= '1;
    end else if (fill_present) begin
      filled <= filled | fill_mask;
    end
  end

  always_comb begin
    for (int line = 0; line < 16; line++) begin
      ls_present[line] = ls_dirty[line] | ({64{victim_select[line]}} & filled);
    end
  end

  // Keep a copy of the victim's dirty mask for the eviction engine and the
  // fill receiver. It takes every update of the victim's own mask, so the FILL
  // request and the fill writes need no line multiplexer.
  logic [15:0] update_line;
  logic        chosen_update;
  logic [63:0] chosen_dirty;
  logic [63:0] victim_dirty;

  always_comb begin
    for (int line = 0; line < 16; line++) begin
      update_line[line] = (store_update & (store_line == 4'(line))) | (clear_valid & (clear_line == 4'(line)));
    end
  end

  // An eviction start takes the picked line, start_line, which comes straight
  // from a register, so the copy's line multiplexer does not wait for
  // evict_start to choose evict_line. The line is decoded, so that the
  // multiplexer is a shallow tree.
  logic [15:0] start_select;

  always_comb begin
    for (int line = 0; line < 16; line++) begin
      start_select[line] = start_line == 4'(line);
    end
  end

  always_comb begin
    chosen_dirty = '0;
    for (int line = 0; line < 16; line++) begin
      chosen_dirty = chosen_dirty | (ls_dirty[line] & {64{start_select[line]}});
    end
  end

  assign chosen_update = |(update_line & start_select);

  always_ff @(posedge clk) begin
    if (!rst_n || evict_free) begin
      victim_dirty <= '0;
    end else if (evict_start) begin
      victim_dirty <= chosen_update ? (chosen_dirty & update_keep) | update_set : chosen_dirty;
    end else if (|(update_line & victim_select)) begin
      victim_dirty <= (victim_dirty & update_keep) | update_set;
    end
  end

  assign victim_present = victim_dirty | filled;
  assign fill_dirty = victim_dirty[fill_sector];

  // look up one sector for a partial write
  // Decoded selects pick the sector of every line and then the line, which
  // keeps the lookup a shallow tree rather than one 1024-bit shifter.
  logic [63:0] lookup_sector_select;
  logic [15:0] lookup_line_select;
  logic [15:0] lookup_line_dirty;

  always_comb begin
    for (int sector = 0; sector < 64; sector++) begin
      lookup_sector_select[sector] = lookup_sector == 6'(sector);
    end
    for (int line = 0; line < 16; line++) begin
      lookup_line_select[line] = lookup_line == 4'(line);
    end
  end

  always_comb begin
    for (int line = 0; line < 16; line++) begin
      lookup_line_dirty[line] = |(ls_dirty[line] & lookup_sector_select);
    end
  end

  assign lookup_dirty = |(lookup_line_dirty & lookup_line_select);

  // Check the copy against the victim's own mask. Check also that a line
  // that starts without FILLING is fully dirty, since its flag is a cycle old.
  always @(posedge clk) begin
    if (rst_n) begin
      for (int line = 0; line < 16; line++) begin
        assert (!(victim_select[line] && victim_dirty != ls_dirty[line]));
      end
      assert (!(victim_select == '0 && victim_dirty != '0));
      assert (!(evict_start && !evict_fill && !(&chosen_dirty)));
    end
  end

  // page of a line for the eviction engine or the read fetch
  assign page = {ls_tag[page_line], page_line[3:2]};

  // Check one line a cycle for the idle interval and the age limit. The
  // stamps are a bit wider than the limits, so a line that has passed a limit
  // is seen within 16 cycles and then stays due. A line's birth is stamped in
  // whole 64-cycle units and may fall at the end of its unit, so it is due by
  // age only once more units than AGE_LIMIT have begun since that unit.
  logic [3:0]  scan;

  assign scan = time_count[3:0];

  // Take the times of the line checked in the next cycle one cycle ahead,
  // with a stamp that is being loaded now, so that the check itself is only
  // a compare.
  logic [3:0]  scan_next;
  logic [16:0] idle_source;
  logic [16:0] age_source;
  logic [16:0] idle_time;
  logic [16:0] age_time;

  assign time_next = rst_n ? time_count + 23'd1 : '0;
  assign scan_next = time_next[3:0];

  always_comb begin
    idle_source = idle_stamp[scan_next];
    age_source = age_stamp[scan_next];
    if (store_update && store_line == scan_next) begin
      idle_source = now;
      if (store_alloc) begin
        age_source = now_age;
      end
    end
  end

  always_ff @(posedge clk) begin
    idle_time <= time_next[16:0] - idle_source;
    age_time <= time_next[22:6] - age_source;
  end

  always_ff @(posedge clk) begin
    for (int line = 0; line < 16; line++) begin
      if (store_update && store_line == 4'(line)) begin
        idle_due[line] <= 1'b0;
        if (store_alloc) begin
          age_due[line] <= 1'b0;
        end
      end else if (scan == 4'(line)) begin
        idle_due[line] <= idle_due[line] | (idle_time >= {1'b0, idle_interval});
        age_due[line] <= age_due[line] | ((age_limit != '0) & (age_time > {1'b0, age_limit}));
      end
    end
  end

  // LRU rank of each way, 0 for the most recent
  for (genvar s = 0; s < 4; s++) begin : g_set
    logic       touch;
    logic [1:0] touched_rank;

    assign touch = store_update & (store_line[3:2] == 2'(s));
    assign touched_rank = lru_rank[s][store_line[1:0]];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        for (int way = 0; way < 4; way++) begin
          lru_rank[s][way] <= 2'(way);
        end
      end else if (touch) begin
        for (int way = 0; way < 4; way++) begin
          if (store_line[1:0] == 2'(way)) begin
            lru_rank[s][way] <= 2'd0;
          end else if (lru_rank[s][way] < touched_rank) begin
            lru_rank[s][way] <= lru_rank[s][way] + 2'd1;
          end
        end
      end
    end
  end

endmodule
