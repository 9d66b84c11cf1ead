// Elastic buffer reset handshake
module reset_handshake (
  input  logic clk,
  input  logic rst_n,
  input  logic other_request,
  input  logic other_zero,
  input  logic pointer_zero,
  output logic request,
  output logic hold,
  output logic zero
);

  logic request_next;

  // Wait for the other side to show a zero pointer
  assign request_next = request && !other_zero;

  // Hold while either side asks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b1;
      hold <= 1'b1;
    end else begin
      request <= request_next;
      hold <= request_next || other_request;
    end
  end

  // Acknowledge one cycle after the pointer reads zero
  // The acknowledgement then never overtakes the pointer bits in the
  // synchronizers, so the waiting side finds its copy of the pointer at zero.
  always_ff @(posedge clk) begin
    zero <= hold && pointer_zero;
  end

endmodule
