// 128b/130b block aligner
module block_aligner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] raw_data,
  input  logic        raw_valid,
  output logic        word_valid,
  output logic [31:0] word_data,
  output logic        word_os,
  output logic        word_first,
  output logic        word_last,
  output logic        word_skp,
  output logic        locked
);

  localparam logic [7:0] SKP_SYMBOL = 8'hAA;
  localparam logic [7:0] SKP_END_SYMBOL = 8'hE1;
  localparam logic [33:0] EIEOS_START = {8'hFF, 8'h00, 8'hFF, 8'h00, 2'b01};

  logic [33:0] held;
  logic [5:0]  position;
  logic        at_header;
  logic [2:0]  word_index;
  logic        block_os;
  logic        block_skp;
  logic        block_locked;
  logic        aligned;
  logic        eieos_found;
  logic [4:0]  eieos_offset;
  logic [4:0]  good_count;
  logic [30:0] bad_history;
  logic [1:0]  bad_count;

  logic [65:0] window;
  logic [33:0] shifted;
  logic        take_header;
  logic        take_word;
  logic        header_valid;
  logic        header_os;
  logic        header_skp;
  logic [31:0] eieos_match;
  logic [4:0]  match_offset;
  logic        realign;
  logic        gain_lock;
  logic        lose_lock;
  logic        keep_block;
  logic        block_end;
  logic [31:0] payload;

  // Extract the next bits
  // Up to 34 unread bits wait in held, ending at bit 33 of the window, and
  // position points at the first of them. A header needs 34 bits, so it waits
  // a cycle when fewer are left, which is the gearbox bubble.
  assign window = {raw_data, held};
  assign shifted = 34'(window >> position);
  assign payload = at_header ? shifted[33:2] : shifted[31:0];

  // Decode the sync header
  assign take_header = raw_valid && at_header && !position[5];
  assign take_word = raw_valid && !at_header;
  assign header_valid = shifted[0] ^ shifted[1];
  assign header_os = header_valid && shifted[0];
  assign header_skp = header_os && shifted[9:2] == SKP_SYMBOL;

  // Look for the start of an EIEOS at every offset
  // The sync header and the first four symbols of an EIEOS hold a run of nine
  // zeros that no other ordered set and no shift of an EIEOS contains, so at
  // most one offset matches. The match is registered and acted on in the next
  // cycle to keep it off the position loop.
  for (genvar offset = 0; offset < 32; offset++) begin : eieos_offsets
    assign eieos_match[offset] = window[offset +: 34] == EIEOS_START;
  end

  always_comb begin
    match_offset = '0;
    for (int offset = 0; offset < 32; offset++) begin
      match_offset = match_offset | (eieos_match[offset] ? 5'(offset) : 5'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eieos_found <= 1'b0;
    end else begin
      eieos_found <= raw_valid && |eieos_match;
    end
  end

  always_ff @(posedge clk) begin
    if (raw_valid) begin
      eieos_offset <= match_offset;
    end
  end

  // Track block lock
  assign realign = eieos_found && !aligned && !locked;
  assign gain_lock = aligned && !locked && header_valid && good_count == 5'd31;
  assign lose_lock = locked && !header_valid && bad_count == 2'd3;
  assign keep_block = (locked && !lose_lock) || gain_lock;

  // Find the last word of the block
  assign block_end = block_skp ? (shifted[7:0] == SKP_END_SYMBOL || word_index == 3'd5) : word_index == 3'd3;

  always_ff @(posedge clk) begin
    if (raw_valid) begin
      held <= window[65:32];
    end
  end

  // Advance through the block
  // A new alignment starts inside the EIEOS, whose word 1 now begins two bits
  // after the matched offset, or word 2 if a word has arrived since the match.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= 6'd34;
      at_header <= 1'b1;
    end else if (realign) begin
      position <= {1'b0, eieos_offset} + 6'd2;
      at_header <= 1'b0;
    end else if (take_header) begin
      position <= position + 6'd2;
      at_header <= 1'b0;
    end else if (raw_valid && at_header) begin
      position <= {1'b0, position[4:0]};
    end else if (take_word) begin
      at_header <= block_end;
    end
  end

  always_ff @(posedge clk) begin
    if (realign) begin
      word_index <= raw_valid ? 3'd2 : 3'd1;
      block_os <= 1'b1;
      block_skp <= 1'b0;
      block_locked <= 1'b0;
    end else if (take_header) begin
      word_index <= 3'd1;
      block_os <= header_os;
      block_skp <= header_skp;
      block_locked <= keep_block;
    end else if (take_word) begin
      word_index <= word_index + 3'd1;
    end
  end

  // Count sync headers
  // An aligned lane counts the EIEOS header as its first valid one and drops
  // the alignment at the first invalid header. While locked, bad_history marks
  // which of the last 31 headers were invalid and bad_count holds its number
  // of ones, so the window of 32 slides by one header at a time. A locked lane
  // keeps an invalid header's block as a data block, so every lane keeps its
  // word count and the link sees a CRC error.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
      aligned <= 1'b0;
      good_count <= '0;
    end else if (realign) begin
      aligned <= 1'b1;
      good_count <= 5'd1;
    end else if (take_header) begin
      good_count <= good_count + 5'd1;
      aligned <= aligned && (header_valid || locked) && !lose_lock;
      locked <= locked ? !lose_lock : gain_lock;
    end
  end

  always_ff @(posedge clk) begin
    if (!locked) begin
      bad_history <= '0;
      bad_count <= '0;
    end else if (take_header) begin
      bad_history <= {bad_history[29:0], !header_valid};
      bad_count <= bad_count + 2'(!header_valid) - 2'(bad_history[30]);
    end
  end

  // Register the word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= (take_header && keep_block) || (take_word && block_locked);
    end
  end

  always_ff @(posedge clk) begin
    word_data <= payload;
    word_os <= at_header ? header_os : block_os;
    word_first <= at_header;
    word_last <= !at_header && block_end;
    word_skp <= at_header ? header_skp : block_skp;
  end

endmodule
