// WCB merge pipeline
module merge_pipeline (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   sb_ready,
  output logic                   sb_head_read,
  input  logic [3:0]             sb_head_op,
  input  logic [11:0]            sb_head_tag,
  input  logic [45:0]            sb_head_addr,
  input  logic [63:0]            sb_head_be,
  output logic                   sb_data_read,
  output logic                   sb_data_half,
  output logic                   sb_pop,

  input  logic [15:0]            ls_valid,
  input  logic [15:0][1:0]       ls_state,
  input  logic [15:0][37:0]      ls_tag,
  output logic                   lookup_borrow,
  output logic [3:0]             lookup_line,
  output logic [5:0]             lookup_sector,
  input  logic                   lookup_dirty,
  input  logic                   fill_pending,

  output logic                   store_update,
  output logic [3:0]             store_line,
  output logic                   store_alloc,
  output logic [37:0]            store_tag,
  output logic                   store_newer,
  output logic [5:0]             store_sector,
  output logic                   clear_valid,
  output logic [3:0]             clear_line,
  output logic [5:0]             clear_sector,

  input  logic [15:0]            hold_entry_valid,
  input  logic [15:0][3:0]       hold_entry_line,
  input  logic [15:0][5:0]       hold_entry_sector,
  input  logic [15:0]            held_line,
  input  logic [15:0]            hold_arriving,

  input  logic                   fill_urgent,
  input  logic [2:0]             fill_bank,
  output logic                   miss_valid,
  output logic [1:0]             miss_set,
  output logic                   partial_busy,

  output logic                   write_load,
  output logic [7:0]             write_select,
  output logic [7:0]             write_free,
  output logic [7:0]             write_row,

  output logic                   flush_valid,
  output logic [2:0]             flush_bank,
  output logic [7:0]             flush_row,
  input  logic                   flush_grant,
  output logic                   wbeat_valid,
  input  logic                   wbeat_grant,
  output logic [5:0]             fw_sector,
  output logic                   fw_half,
  output logic [31:0]            wbeat_strb,
  output logic [11:0]            wbeat_tag,
  output logic                   wbeat_poison,
  input  logic                   fw_accepted,
  input  logic                   write_done,
  output logic                   fw_pending,
  output logic [39:0]            fw_page,

  output logic                   wthdr_valid,
  input  logic                   wthdr_ready,
  output logic [127:0]           wthdr_data,

  output logic                   link_store_credit,
  output logic                   link_cpl_valid,
  output logic [11:0]            link_cpl_tag,
  output logic [31:0]            stat_stores
);

  localparam logic [1:0] STATE_FILLING = 2'd1;
  localparam logic [1:0] STATE_STREAMING = 2'd2;
  localparam logic [3:0] OPCODE_STORE = 4'd1;
  localparam logic [3:0] OPCODE_POISONED = 4'd3;
  localparam logic [3:0] KIND_WRITE = 4'd4;
  localparam logic [3:0] KIND_POISON = 4'd5;

  typedef enum logic [2:0] {
    PARTIAL_CHECK,
    PARTIAL_LOOKUP,
    PARTIAL_FLUSH0,
    PARTIAL_FLUSH1,
    PARTIAL_FLUSH_WAIT,
    PARTIAL_WRITE0,
    PARTIAL_WRITE1,
    PARTIAL_END
  } partial_state_t;

  // M0: read the next header once M1 is free
  logic        m1_valid;
  logic        m1_first;
  logic [45:0] m1_address_held;
  logic        m1_pass;
  logic        m1_store;
  logic        partial_finish;

  assign sb_head_read = sb_ready & ~m1_valid;
  assign m1_store = sb_head_op == OPCODE_STORE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m1_valid <= 1'b0;
      m1_first <= 1'b0;
    end else begin
      m1_first <= sb_head_read;
      if (sb_head_read) begin
        m1_valid <= 1'b1;
      end else if (m1_pass || partial_finish) begin
        m1_valid <= 1'b0;
      end
    end
  end

  // The store buffer gives the address only in the cycle after the header read.
  logic        address_clk;
  logic [45:0] m1_address;

  clock_gate address_gate (
    .clk         (clk),
    .enable      (m1_first),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    m1_address_held <= sb_head_addr;
  end

  assign m1_address = m1_first ? sb_head_addr : m1_address_held;

  // M1: split the address
  logic [1:0]  set;
  logic [37:0] tag;
  logic [5:0]  sector;
  logic [3:0]  set_select;

  assign set = m1_address[7:6];
  assign tag = m1_address[45:8];
  assign sector = m1_address[5:0];

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      set_select[index] = set == 2'(index);
    end
  end

  // M1: find holds on this sector of the set
  logic [15:0] entry_held;

  always_comb begin
    for (int entry = 0; entry < 16; entry++) begin
      entry_held[entry] = hold_entry_valid[entry] & (hold_entry_line[entry][3:2] == set)
                          & (hold_entry_sector[entry] == sector);
    end
  end

  // M1: compare all tags
  logic [15:0] line_match;
  logic [15:0] line_streaming;
  logic [15:0] line_filling;
  logic [15:0] line_free;

  always_comb begin
    for (int line = 0; line < 16; line++) begin
      line_match[line] = ls_valid[line] & (ls_tag[line] == tag);
      line_streaming[line] = ls_state[line] == STATE_STREAMING;
      line_filling[line] = ls_state[line] == STATE_FILLING;
      line_free[line] = ~ls_valid[line] & ~held_line[line] & ~hold_arriving[line];
    end
  end

  // M1: select the set's four ways
  logic [3:0] way_current;
  logic [3:0] way_streaming;
  logic [3:0] way_filling;
  logic [3:0] way_free;
  logic [3:0] way_held;

  always_comb begin
    way_current = '0;
    way_streaming = '0;
    way_filling = '0;
    way_free = '0;
    for (int group = 0; group < 4; group++) begin
      for (int way = 0; way < 4; way++) begin
        if (set_select[group]) begin
          way_current[way] = line_match[4 * group + way] & ~line_streaming[4 * group + way];
          way_streaming[way] = line_match[4 * group + way] & line_streaming[4 * group + way];
          way_filling[way] = line_match[4 * group + way] & line_filling[4 * group + way];
          way_free[way] = line_free[4 * group + way];
        end
      end
    end
    for (int way = 0; way < 4; way++) begin
      way_held[way] = 1'b0;
      for (int entry = 0; entry < 16; entry++) begin
        way_held[way] = way_held[way] | (entry_held[entry] & (hold_entry_line[entry][1:0] == 2'(way)));
      end
    end
  end

  // M1: hit or the first free way
  logic       hit;
  logic [1:0] hit_way;
  logic       free;
  logic [1:0] free_way;
  logic       held;
  logic [3:0] line_chosen;

  always_comb begin
    hit_way = '0;
    free_way = '0;
    for (int way = 3; way >= 0; way--) begin
      if (way_current[way]) begin
        hit_way = 2'(way);
      end
      if (way_free[way]) begin
        free_way = 2'(way);
      end
    end
  end

  assign hit = |way_current;
  assign free = |way_free;
  assign held = |(way_current & way_held);
  assign line_chosen = {set, hit ? hit_way : free_way};

  // A store waits for a way or a hold, and yields to a fill beat that waits
  // for the store's bank, because back-to-back stores to one bank would
  // otherwise starve it.
  logic fill_yield;

  assign fill_yield = fill_urgent & (sector[2:0] == fill_bank);
  assign m1_pass = m1_valid & m1_store & (hit | free) & ~held & ~fill_yield;
  assign miss_valid = m1_valid & m1_store & ~hit & ~free;
  assign miss_set = set;

  // M2 to M4 registers
  logic        m2_valid;
  logic [3:0]  m2_line;
  logic [5:0]  m2_sector;
  logic [11:0] m2_tag;
  logic        m3_valid;
  logic [3:0]  m3_line;
  logic [5:0]  m3_sector;
  logic [11:0] m3_tag;
  logic        m4_valid;
  logic [3:0]  m4_line;
  logic [5:3]  m4_sector;
  logic [11:0] m4_tag;
  logic        stage_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m2_valid <= 1'b0;
      m3_valid <= 1'b0;
      m4_valid <= 1'b0;
    end else begin
      m2_valid <= m1_pass;
      m3_valid <= m2_valid;
      m4_valid <= m3_valid;
    end
  end

  // Open the stage registers for every cycle with a write in M1, passing or
  // not, so that the gate's enable comes from flip-flops and not from the tag
  // compare. A stage loaded while its valid is low is never used.
  clock_gate stage_gate (
    .clk         (clk),
    .enable      (m1_valid | m2_valid | m3_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    m2_line <= line_chosen;
    m2_sector <= sector;
    m2_tag <= sb_head_tag;
    store_alloc <= ~hit;
    store_tag <= tag;
    store_newer <= |way_streaming;
    m3_line <= m2_line;
    m3_sector <= m2_sector;
    m3_tag <= m2_tag;
    m4_line <= m3_line;
    m4_sector <= m3_sector[5:3];
    m4_tag <= m3_tag;
  end

  // M2: update the line state
  assign store_update = m2_valid;
  assign store_line = m2_line;
  assign store_sector = m2_sector;

  // The halves arrive from the store buffer in M2 and M3 and pass through the
  // banks' write register.
  assign write_load = m2_valid | m3_valid;

  // M3: write half 0; M4: write half 1
  // Decode the bank of the next cycle's write a cycle ahead, because every
  // bank's write data and the fill grant wait for it.
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      if (!rst_n) begin
        write_select[bank] <= 1'b0;
      end else if (m2_valid) begin
        write_select[bank] <= m2_sector[2:0] == 3'(bank);
      end else begin
        write_select[bank] <= m3_valid & (m3_sector[2:0] == 3'(bank));
      end
    end
  end

  // Keep the inverse decode in its own flip-flops, so that each bit of a
  // bank's write data maps to one AND-OR gate rather than a two-gate
  // multiplexer.
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      if (!rst_n) begin
        write_free[bank] <= 1'b1;
      end else if (m2_valid) begin
        write_free[bank] <= m2_sector[2:0] != 3'(bank);
      end else begin
        write_free[bank] <= ~m3_valid | (m3_sector[2:0] != 3'(bank));
      end
    end
  end

  assign write_row = m3_valid ? {m3_line, m3_sector[5:3], 1'b0} : {m4_line, m4_sector[5:3], 1'b1};

  // Partial and poisoned writes
  partial_state_t partial_state;
  logic           partial_active;
  logic           partial_wait;
  logic           sector_dirty;
  logic [3:0]     partial_line;
  logic           partial_hit;
  logic [1:0]     partial_way;
  logic           partial_dirty;
  logic           header_sent;
  logic [2:0]     fw_count;
  logic           partial_clk;
  logic           partial_start;

  assign partial_active = m1_valid & ~m1_store;
  assign partial_busy = partial_active;

  // A partial write waits for an eviction of its page, for a hold on its
  // sector, and for the beats of the previous partial write.
  assign partial_wait = |way_filling | |way_streaming | held | fw_pending;

  // Outside FILLING and STREAMING lines a sector is present exactly where it
  // is dirty, so the write has no present bit of its own to clear. The dirty
  // lookup is borrowed for one cycle after the check, while no fill beat
  // waits, so the eviction engine waits one cycle at most.
  assign lookup_borrow = partial_state == PARTIAL_LOOKUP;
  assign lookup_line = partial_line;
  assign lookup_sector = sector;
  assign sector_dirty = partial_hit & lookup_dirty;
  assign partial_start = (partial_state == PARTIAL_CHECK) & partial_active & ~partial_wait & ~fill_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_state <= PARTIAL_CHECK;
    end else begin
      case (partial_state)
        PARTIAL_CHECK: begin
          if (partial_start) begin
            partial_state <= PARTIAL_LOOKUP;
          end
        end
        PARTIAL_LOOKUP: begin
          if (held) begin
            partial_state <= PARTIAL_CHECK;
          end else if (sector_dirty) begin
            partial_state <= PARTIAL_FLUSH0;
          end else begin
            partial_state <= PARTIAL_WRITE0;
          end
        end
        PARTIAL_FLUSH0: begin
          if (flush_grant) begin
            partial_state <= PARTIAL_FLUSH1;
          end
        end
        PARTIAL_FLUSH1: begin
          if (flush_grant) begin
            partial_state <= PARTIAL_FLUSH_WAIT;
          end
        end
        PARTIAL_FLUSH_WAIT: begin
          if (fw_count == '0) begin
            partial_state <= PARTIAL_WRITE0;
          end
        end
        PARTIAL_WRITE0: begin
          if (wbeat_grant) begin
            partial_state <= PARTIAL_WRITE1;
          end
        end
        PARTIAL_WRITE1: begin
          if (wbeat_grant) begin
            partial_state <= PARTIAL_END;
          end
        end
        default: begin
          if (header_sent || wthdr_ready) begin
            partial_state <= PARTIAL_CHECK;
          end
        end
      endcase
    end
  end

  // Keep the line found by the check, and the sector state that the WRITE
  // message reports. They are loaded in every check cycle of a partial write
  // once the previous write's beats are accepted, so the last load is the one
  // that leaves the check. The page must stay while FLUSH and WRITE beats wait.
  logic check_clk;

  clock_gate check_gate (
    .clk         (clk),
    .enable      ((partial_state == PARTIAL_CHECK) & partial_active & ~fw_pending),
    .test_enable (scan_en),
    .gated_clk   (check_clk)
  );

  always_ff @(posedge check_clk) begin
    partial_line <= line_chosen;
    partial_hit <= hit;
    partial_way <= hit_way;
    fw_page <= m1_address[45:6];
  end

  clock_gate partial_gate (
    .clk         (clk),
    .enable      (lookup_borrow),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_dirty <= sector_dirty;
  end

  assign partial_finish = (partial_state == PARTIAL_END) & (header_sent | wthdr_ready);

  // The flushed sector stays dirty until its FLUSH beats are accepted, so
  // that a read of it cannot pass them.
  assign clear_valid = (partial_state == PARTIAL_FLUSH_WAIT) & (fw_count == '0);
  assign clear_line = partial_line;
  assign clear_sector = sector;

  // FLUSH reads and WRITE beats
  assign flush_valid = (partial_state == PARTIAL_FLUSH0) | (partial_state == PARTIAL_FLUSH1);
  assign flush_bank = sector[2:0];
  assign flush_row = {partial_line, sector[5:3], partial_state == PARTIAL_FLUSH1};
  assign wbeat_valid = (partial_state == PARTIAL_WRITE0) | (partial_state == PARTIAL_WRITE1);
  assign fw_sector = sector;
  assign fw_half = (partial_state == PARTIAL_FLUSH1) | (partial_state == PARTIAL_WRITE1);
  assign wbeat_strb = fw_half ? sb_head_be[63:32] : sb_head_be[31:0];
  assign wbeat_tag = sb_head_tag;
  assign wbeat_poison = sb_head_op == OPCODE_POISONED;

  // count FLUSH and WRITE beats not yet accepted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fw_count <= '0;
    end else begin
      fw_count <= fw_count + 3'(flush_grant | wbeat_grant) - 3'(fw_accepted);
    end
  end

  assign fw_pending = fw_count != '0;

  // WRITE or POISON message, sent with the first WRITE beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_sent <= 1'b0;
    end else if (partial_finish) begin
      header_sent <= 1'b0;
    end else if (wthdr_valid && wthdr_ready) begin
      header_sent <= 1'b1;
    end
  end

  assign wthdr_valid = ~header_sent
                       & ((partial_state == PARTIAL_WRITE0) | (partial_state == PARTIAL_WRITE1)
                          | (partial_state == PARTIAL_END));
  assign wthdr_data = {57'd0, partial_dirty, partial_dirty, partial_way, partial_hit, sb_head_op,
                       m1_address, sb_head_tag, wbeat_poison ? KIND_POISON : KIND_WRITE};

  // Store buffer reads: half 0 in every M1 cycle of a store, half 1 in M2,
  // and a partial write's halves as their WRITE beats are granted. A partial
  // write frees its entry with its last read, before its credit can return.
  assign sb_data_read = (m1_valid & m1_store) | m2_valid | wbeat_grant;
  assign sb_data_half = m2_valid | (wbeat_grant & (partial_state == PARTIAL_WRITE1));
  assign sb_pop = m4_valid | (wbeat_grant & (partial_state == PARTIAL_WRITE1));

  // Return one credit a cycle. A store's credit and completion leave at M4,
  // and a partial write's credit that meets one waits in the owed count.
  logic [1:0] credits_owed;

  // Work out the count for either value of write_done, which follows
  // evict_ready from the east edge, and keep both as nets of their own so
  // that synthesis leaves write_done only the choice between them.
  (* keep *) logic [1:0] owed_if_done;
  (* keep *) logic [1:0] owed_if_idle;
  (* keep *) logic       credit_if_idle;

  assign owed_if_done = m4_valid ? credits_owed + 2'd1 : credits_owed;
  assign owed_if_idle = (!m4_valid && credits_owed != '0) ? credits_owed - 2'd1 : credits_owed;
  assign credit_if_idle = m4_valid | (credits_owed != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_owed <= '0;
      link_store_credit <= 1'b0;
      link_cpl_valid <= 1'b0;
    end else begin
      link_store_credit <= write_done | credit_if_idle;
      link_cpl_valid <= m4_valid;
      credits_owed <= write_done ? owed_if_done : owed_if_idle;
    end
  end

  always_ff @(posedge clk) begin
    if (m4_valid) begin
      link_cpl_tag <= m4_tag;
    end
  end

  // check the bank decode against M3 and M4
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(m3_valid && write_select != (8'(1) << m3_sector[2:0])));
      assert (!(!m3_valid && m4_valid && !$onehot(write_select)));
      assert (!(!m3_valid && !m4_valid && write_select != '0));
      assert (write_free == ~write_select);
    end
  end

  // count merged stores
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_stores <= '0;
    end else if (m4_valid) begin
      stat_stores <= stat_stores + 32'd1;
    end
  end

endmodule
