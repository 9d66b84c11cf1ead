// 128b/130b descrambler
module descrambler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  cfg_lane,
  input  logic        word_valid,
  input  logic [31:0] word_data,
  input  logic        word_os,
  input  logic        word_first,
  input  logic        word_last,
  input  logic        word_skp,
  output logic [31:0] out_data
);

  localparam logic [22:0] FEEDBACK_TAPS = 23'h210124;
  localparam logic [7:0]  EIEOS_SYMBOL = 8'h00;

  logic [2:0]  lane;
  logic [22:0] seed;
  logic [22:0] lfsr;
  logic [22:0] lfsr_advanced;
  logic [31:0] keystream;
  logic        eieos_block;

  // Synchronize the lane number
  for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : lane_sync
    sync_bit u_sync (
      .clk      (clk),
      .data_in  (cfg_lane[bit_index]),
      .data_out (lane[bit_index])
    );
  end

  always_comb begin
    case (lane)
      3'd0:    seed = 23'h1DBFBC;
      3'd1:    seed = 23'h0607BB;
      3'd2:    seed = 23'h1EC760;
      3'd3:    seed = 23'h18C0DB;
      3'd4:    seed = 23'h010F12;
      3'd5:    seed = 23'h19CFC9;
      3'd6:    seed = 23'h0277CE;
      default: seed = 23'h1BB807;
    endcase
  end

  // Run the LFSR over 32 bits
  // Each keystream bit and each next-state bit is the parity of a fixed set
  // of state bits. The sets are worked out here, so that synthesis builds
  // balanced XOR trees rather than a 32-step chain.
  function automatic logic [22:0] lfsr_set(int steps, logic [4:0] position);
    logic [22:0] state [23];
    logic [22:0] stepped [23];
    for (int k = 0; k < 23; k++) begin
      state[k] = 23'(1) << k;
    end
    for (int step = 0; step < steps; step++) begin
      stepped[0] = state[22];
      for (int k = 1; k < 23; k++) begin
        stepped[k] = FEEDBACK_TAPS[k] ? state[k - 1] ^ state[22] : state[k - 1];
      end
      for (int k = 0; k < 23; k++) begin
        state[k] = stepped[k];
      end
    end
    return state[position];
  endfunction

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : keystream_bits
    localparam logic [22:0] SET = lfsr_set(bit_index, 5'd22);
    assign keystream[bit_index] = ^(lfsr & SET);
  end

  for (genvar bit_index = 0; bit_index < 23; bit_index++) begin : advanced_bits
    localparam logic [22:0] SET = lfsr_set(32, 5'(bit_index));
    assign lfsr_advanced[bit_index] = ^(lfsr & SET);
  end

  // Note each EIEOS
  always_ff @(posedge clk) begin
    if (word_valid && word_first) begin
      eieos_block <= word_os && word_data[7:0] == EIEOS_SYMBOL;
    end
  end

  // Step, hold or reseed the LFSR
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lfsr <= seed;
    end else if (word_valid && word_last && eieos_block) begin
      lfsr <= seed;
    end else if (word_valid && !word_skp) begin
      lfsr <= lfsr_advanced;
    end
  end

  // Ordered sets bypass the scrambler
  always_ff @(posedge clk) begin
    out_data <= word_os ? word_data : word_data ^ keystream;
  end

endmodule
