// Pointer distance
module pointer_distance #(
  parameter int DEPTH = 32,
  localparam int COUNT_WIDTH = $clog2(2 * DEPTH)
) (
  input  logic [COUNT_WIDTH-1:0] leading,
  input  logic [COUNT_WIDTH-1:0] trailing,
  output logic [COUNT_WIDTH-1:0] distance
);

  logic [COUNT_WIDTH:0] difference;
  logic [COUNT_WIDTH-1:0] wrapped;

  // Subtract modulo twice the depth
  assign difference = {1'b0, leading} - {1'b0, trailing};
  assign wrapped = difference[COUNT_WIDTH-1:0] + COUNT_WIDTH'(2 * DEPTH);
  assign distance = difference[COUNT_WIDTH] ? wrapped : difference[COUNT_WIDTH-1:0];

endmodule
