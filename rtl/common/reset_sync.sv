// Reset synchronizer
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic [1:0] async_stage;
  logic [1:0] plain_stage;

  // Assert at once, release on clk
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      async_stage <= 2'b00;
    end else begin
      async_stage <= {async_stage[0], 1'b1};
    end
  end

  // Retime the assertion as well
  // The asynchronous stage can fall at any point of the cycle, so two plain
  // flip-flops follow it and every user sees both edges on clk.
  always_ff @(posedge clk) begin
    plain_stage <= {plain_stage[0], async_stage[1]};
  end

  // Follow the raw reset in shift mode
  assign rst_out_n = scan_mode ? rst_in_n : plain_stage[1];

endmodule
