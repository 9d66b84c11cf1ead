// PIPE capture register
module pipe_capture (
  input  logic        clk,
  input  logic [31:0] pipe_data,
  input  logic        pipe_valid,
  output logic [31:0] raw_data,
  output logic        raw_valid
);

  always_ff @(posedge clk) begin
    raw_data <= pipe_data;
    raw_valid <= pipe_valid;
  end

endmodule
