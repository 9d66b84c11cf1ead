// Flit assembler
module flit_assembler (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [255:0] head_word,
  input  logic         take_data,
  input  logic         first_data,
  input  logic         first_sds,
  input  logic         first_locked,
  input  logic         align_change,
  input  logic         tail_data,
  input  logic         tail_sds,
  input  logic         deskew_flush,

  output logic         word_valid,
  output logic         word_ends,
  output logic         word_start,
  output logic         word_restart,
  output logic [15:0]  word_header,
  output logic [15:0]  flit_header,
  output logic [127:0] slot_a,
  output logic [3:0][63:0] slot_a_sectors,
  output logic         slot_a_valid,
  output logic [1:0]   slot_a_index,
  output logic [127:0] slot_b,
  output logic [3:0][63:0] slot_b_sectors,
  output logic         slot_b_valid,
  output logic [1:0]   slot_b_index,
  output logic         slot_b_here,
  output logic         crc_good
);

  // Word fields at each of the 17 positions of the 8-flit cycle
  typedef struct packed {
    logic       ends;
    logic       fresh;
    logic       start;
    logic [7:0] start_chunk;
    logic [7:0] crc_chunk;
    logic [7:0] end_mask;
    logic       a_valid;
    logic [3:0] a_select;
    logic [1:0] a_index;
    logic       b_valid;
    logic [3:0] b_select;
    logic [1:0] b_index;
    logic       b_here;
  } position_t;

  // Place the slots and the CRC of one position
  // offset is the flit byte at word byte 0. A slot ending at word byte 1 to 13
  // is slot A and starts in the previous data word; one ending at 17 to 29 is
  // slot B. Slots are placed for the flit in progress and for a flit that
  // starts inside the word.
  function automatic position_t position_fields(int position);
    position_t  fields;
    int         offset;
    int         next_start;
    int         last;
    logic [7:0] crc_chunk;
    logic [3:0] a_select;
    logic [3:0] b_select;
    fields = '0;
    crc_chunk = '0;
    a_select = '0;
    b_select = '0;
    offset = (32 * position) % 68;
    next_start = 68 - offset;
    fields.ends = offset >= 36;
    fields.fresh = offset == 0 || offset >= 36;
    if (offset == 0) begin
      fields.start = 1'b1;
      fields.start_chunk = 8'd1;
    end else if (offset > 36) begin
      fields.start = 1'b1;
      fields.start_chunk = 8'd1 << (next_start / 4);
    end
    if (offset >= 36) begin
      crc_chunk = 8'd1 << ((66 - offset) / 4);
      fields.crc_chunk = crc_chunk;
      fields.end_mask = (crc_chunk << 1) - 8'd1;
    end
    for (int slot = 0; slot < 8; slot++) begin
      last = slot < 4 ? 17 + 16 * slot - offset : next_start + 17 + 16 * (slot - 4);
      if (last >= 0 && last < 16) begin
        a_select = 4'd1 << ((last - 1) / 4);
        fields.a_valid = 1'b1;
        fields.a_select = a_select;
        fields.a_index = 2'(slot % 4);
      end else if (last >= 16 && last < 32) begin
        b_select = 4'd1 << ((last - 17) / 4);
        fields.b_valid = 1'b1;
        fields.b_select = b_select;
        fields.b_index = 2'(slot % 4);
        fields.b_here = slot >= 4 || offset == 0;
      end
    end
    return fields;
  endfunction

  localparam int FIELD_BITS = $bits(position_t);

  function automatic logic [17 * FIELD_BITS - 1:0] position_table();
    logic [17 * FIELD_BITS - 1:0] table_rows;
    for (int position = 0; position < 17; position++) begin
      table_rows[FIELD_BITS * position +: FIELD_BITS] = position_fields(position);
    end
    return table_rows;
  endfunction

  localparam logic [17 * FIELD_BITS - 1:0] POSITIONS = position_table();

  logic [16:0]      position;
  logic [16:0]      next_position;
  logic             framed;
  logic [16:0]      tail_position;
  logic             tail_framed;
  logic [2:0]       flush_delay;
  logic             load;
  position_t        current;
  logic [7:0]       start_chunk;
  logic [7:0]       crc_chunk;
  logic [7:0]       end_mask;
  logic [3:0]       a_select;
  logic [3:0]       b_select;
  logic [255:0]     crc_word;
  logic [7:0][15:0] chunk_crc;
  logic [15:0]      sum_end;
  logic [15:0]      sum_rest;
  logic [111:0]     tail;
  logic [223:0]     window_a;
  logic [127:0]     next_slot_a;
  logic [127:0]     next_slot_b;
  logic [15:0]      next_header;
  logic             word_fresh;
  logic [15:0]      word_sum_end;
  logic [15:0]      word_sum_rest;
  logic [15:0]      remainder;
  logic [15:0]      flit_state;
  logic [15:0]      shifted_state;

  // Decode the position of the next data word
  // The fields are decoded from the position that is about to be loaded and
  // held in a register of their own, since the slot selects fan out to every
  // slot bit and the sector decode after them has no time for the decode.
  position_t next_current;

  always_comb begin
    next_current = '0;
    for (int row = 0; row < 17; row++) begin
      if (next_position[row]) begin
        next_current = next_current | POSITIONS[FIELD_BITS * row +: FIELD_BITS];
      end
    end
  end

  always_ff @(posedge clk) begin
    current <= next_current;
  end

  assign start_chunk = current.start_chunk;
  assign crc_chunk = current.crc_chunk;
  assign end_mask = current.end_mask;
  assign a_select = current.a_select;
  assign b_select = current.b_select;

  // Invert the flit header and reverse the CRC field for the CRC
  // Inverting the first 16 bits stands for the FFFFh start value. The CRC
  // field goes in reversed, so a flit whose CRC matches leaves a zero sum.
  always_comb begin
    for (int chunk = 0; chunk < 8; chunk++) begin
      crc_word[32 * chunk +: 16] = head_word[32 * chunk +: 16] ^ {16{start_chunk[chunk]}};
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        crc_word[32 * chunk + 16 + bit_index] = crc_chunk[chunk]
                                              ? head_word[32 * chunk + 31 - bit_index]
                                              : head_word[32 * chunk + 16 + bit_index];
      end
    end
  end

  crc16_word u_crc_word (
    .word      (crc_word),
    .chunk_crc (chunk_crc)
  );

  // Split the word's CRC at the end of the flit
  always_comb begin
    sum_end = '0;
    sum_rest = '0;
    for (int chunk = 0; chunk < 8; chunk++) begin
      if (end_mask[chunk]) begin
        sum_end = sum_end ^ chunk_crc[chunk];
      end else begin
        sum_rest = sum_rest ^ chunk_crc[chunk];
      end
    end
  end

  // Extract the slots and the header
  assign window_a = {head_word[111:0], tail};

  always_comb begin
    next_slot_a = '0;
    next_slot_b = '0;
    next_header = '0;
    for (int choice = 0; choice < 4; choice++) begin
      next_slot_a = next_slot_a | (window_a[32 * choice +: 128] & {128{a_select[choice]}});
      next_slot_b = next_slot_b | (head_word[16 + 32 * choice +: 128] & {128{b_select[choice]}});
    end
    for (int chunk = 0; chunk < 8; chunk++) begin
      next_header = next_header | (head_word[32 * chunk +: 16] & {16{start_chunk[chunk]}});
    end
  end

  // Decode each slot's sector, Addr[11:6], for the read lookups of the next
  // cycle, which have no time left for it. Each set, Addr[13:12], gets a
  // select of its own that is zero unless the slot is in that set, so that a
  // select bit reaches only the four lines of one set.
  logic [3:0][63:0] next_sectors_a;
  logic [3:0][63:0] next_sectors_b;

  always_comb begin
    for (int set = 0; set < 4; set++) begin
      for (int sector = 0; sector < 64; sector++) begin
        next_sectors_a[set][sector] = next_slot_a[23:16] == 8'(64 * set + sector);
        next_sectors_b[set][sector] = next_slot_b[23:16] == 8'(64 * set + sector);
      end
    end
  end

  // Follow the framing at lane 0's FIFO tail
  // The tail marks reach this tracker two edges after the word is written.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_framed <= 1'b0;
      tail_position <= 17'd1;
    end else if (!first_locked) begin
      tail_framed <= 1'b0;
    end else if (tail_sds) begin
      tail_framed <= 1'b1;
      tail_position <= 17'd1;
    end else if (tail_data && tail_framed) begin
      tail_position <= {tail_position[15:0], tail_position[16]};
    end
  end

  // Delay the flush to the tracker
  // The lane drops every word that arrived up to the edge after the flush,
  // and the tracker has counted the last of them two edges later, so the
  // framing is taken from it at the fourth edge. Lane 0's first word after
  // the flush reaches the framing no earlier than the seventh.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_delay <= '0;
    end else begin
      flush_delay <= {flush_delay[1:0], deskew_flush};
    end
  end

  // Follow the framing on lane 0
  // Lane 0 counts its data words since its SDS word whether or not the lanes
  // are aligned, so the framing of an SDS that arrives before the lanes align
  // at the next SKP ordered set is kept. A flush drops words uncounted, so
  // the framing is then taken from the tail. A flit in progress when
  // alignment changes is cut off.
  assign load = take_data & framed;

  // Choose the next position
  always_comb begin
    next_position = position;
    if (!rst_n) begin
      next_position = 17'd1;
    end else if (!first_locked) begin
      next_position = position;
    end else if (flush_delay[2]) begin
      next_position = tail_position;
    end else if (first_sds) begin
      next_position = 17'd1;
    end else if (first_data && framed) begin
      next_position = {position[15:0], position[16]};
    end
  end

  always_ff @(posedge clk) begin
    position <= next_position;
    if (!rst_n) begin
      framed <= 1'b0;
      word_valid <= 1'b0;
      word_restart <= 1'b0;
    end else begin
      word_valid <= load;
      word_restart <= framed & (align_change | first_sds | ~first_locked);
      if (!first_locked) begin
        framed <= 1'b0;
      end else if (flush_delay[2]) begin
        framed <= tail_framed;
      end else if (first_sds) begin
        framed <= 1'b1;
      end
    end
  end

  // Load the word stage
  logic word_clk;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_ends <= current.ends;
    word_start <= current.start;
    word_fresh <= current.fresh;
    word_header <= next_header;
    word_sum_end <= sum_end;
    word_sum_rest <= sum_rest;
    slot_a <= next_slot_a;
    slot_a_sectors <= next_sectors_a;
    slot_a_valid <= current.a_valid;
    slot_a_index <= current.a_index;
    slot_b <= next_slot_b;
    slot_b_sectors <= next_sectors_b;
    slot_b_valid <= current.b_valid;
    slot_b_index <= current.b_index;
    slot_b_here <= current.b_here;
    tail <= head_word[255:144];
  end

  // Carry the CRC of the flit in progress
  // remainder holds the flit's CRC so far, advanced over one more word, so
  // the check in the CRC word is a single XOR with the word's own sum.
  assign flit_state = word_fresh ? word_sum_rest : remainder ^ word_sum_rest;

  crc16_shift u_crc_shift (
    .state   (flit_state),
    .shifted (shifted_state)
  );

  always_ff @(posedge clk) begin
    if (word_valid) begin
      remainder <= shifted_state;
    end
    if (word_valid && word_start) begin
      flit_header <= word_header;
    end
  end

  assign crc_good = (remainder ^ word_sum_end) == 16'h0000;

endmodule
