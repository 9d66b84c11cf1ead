// CRC-16 advance over one word of zeros
module crc16_shift (
  input  logic [15:0] state,
  output logic [15:0] shifted
);

  localparam logic [15:0] GENERATOR = 16'hF053;

  // Step the CRC by one line bit
  function automatic logic [15:0] crc_step(logic [15:0] crc, logic line_bit);
    logic feedback;
    feedback = crc[15] ^ line_bit;
    return {crc[14:0], 1'b0} ^ (feedback ? GENERATOR : 16'h0000);
  endfunction

  // Step each state bit through 256 zero bits
  function automatic logic [255:0] state_columns();
    logic [255:0] columns;
    logic [15:0]  column;
    for (int index = 0; index < 16; index++) begin
      column = 16'h0001 << index;
      for (int step = 0; step < 256; step++) begin
        column = crc_step(column, 1'b0);
      end
      columns[16 * index +: 16] = column;
    end
    return columns;
  endfunction

  localparam logic [255:0] COLUMNS = state_columns();

  // Sum the columns of the set state bits
  always_comb begin
    shifted = '0;
    for (int index = 0; index < 16; index++) begin
      shifted = shifted ^ (COLUMNS[16 * index +: 16] & {16{state[index]}});
    end
  end

endmodule
