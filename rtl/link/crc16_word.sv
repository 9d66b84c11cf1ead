// CRC-16 of one aligned word
module crc16_word (
  input  logic [255:0]     word,
  output logic [7:0][15:0] chunk_crc
);

  localparam logic [15:0] GENERATOR = 16'hF053;

  // Step the CRC by one line bit
  function automatic logic [15:0] crc_step(logic [15:0] crc, logic line_bit);
    logic feedback;
    feedback = crc[15] ^ line_bit;
    return {crc[14:0], 1'b0} ^ (feedback ? GENERATOR : 16'h0000);
  endfunction

  // Derive what each word bit adds with a zero start value
  // Bit 255 is the last on the line. Each earlier bit is followed by one more
  // zero bit, so its column is the next column stepped once.
  function automatic logic [4095:0] bit_columns();
    logic [4095:0] columns;
    columns[16 * 255 +: 16] = crc_step(16'h0000, 1'b1);
    for (int position = 254; position >= 0; position--) begin
      columns[16 * position +: 16] = crc_step(columns[16 * (position + 1) +: 16], 1'b0);
    end
    return columns;
  endfunction

  localparam logic [4095:0] COLUMNS = bit_columns();

  // Sum the columns of each 4-byte chunk
  always_comb begin
    for (int chunk = 0; chunk < 8; chunk++) begin
      chunk_crc[chunk] = '0;
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        chunk_crc[chunk] = chunk_crc[chunk]
                         ^ (COLUMNS[16 * (32 * chunk + bit_index) +: 16] & {16{word[32 * chunk + bit_index]}});
      end
    end
  end

endmodule
