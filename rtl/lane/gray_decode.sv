// Gray pointer decode
module gray_decode #(
  parameter int WIDTH = 6
) (
  input  logic [WIDTH-1:0] gray,
  output logic [WIDTH-1:0] binary
);

  always_comb begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      binary[bit_index] = ^(gray >> bit_index);
    end
  end

endmodule
