// Elastic buffer reset handshake
module reset_handshake (
  input  logic clk,
  input  logic rst_n,
  input  logic other_request,
  input  logic other_zero,
  input  logic pointer_zero,
  output logic request,
  output logic hold,
  output logic clear,
  output logic zero
);

  logic       request_next;
  logic [1:0] request_age;

  // Wait for the other side to show a zero pointer
  // The request also waits one edge past this side's own zero, so that its
  // fall leaves two edges after the cleared pointer. The other side then sees
  // the cleared pointer no later than the fall, with either synchronizer a
  // cycle late, and leaves its hold one cycle after that.
  assign request_next = request && !(other_zero && zero);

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

  // Age the request
  always_ff @(posedge clk) begin
    request_age <= {request_age[0], request};
  end

  // Clear the pointer three edges after this side's request rises
  // The other side's hold is a register behind the request's synchronizer,
  // so a pointer cleared one edge after the request could reach it first.
  // Three periods of this clock are longer than two of the other at the
  // largest offset, so the request arrives at least two cycles ahead of the
  // first bit of the cleared pointer. With either synchronizer a cycle late
  // it is still one cycle ahead, and the other side's hold is up when the
  // pointer jumps. A side that holds only for the other's request clears at
  // once, since that request has already frozen the other side.
  assign clear = hold && (&request_age || !request);

  // Acknowledge one cycle after the pointer reads zero
  // The waiting side takes the pointer again only from the edge after it sees
  // the acknowledgement, so a pointer bit that resolves a cycle later than
  // the acknowledgement has still arrived and the copy reads zero.
  always_ff @(posedge clk) begin
    zero <= hold && pointer_zero;
  end

endmodule
