// Lane status on core_clk
module lane_status (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lock,
  input  logic        cfg_prbs_en,
  input  logic        transfer_request,
  input  logic [15:0] transfer_count,
  output logic        transfer_ack,
  output logic        stat_lock,
  output logic [15:0] stat_prbs_errors
);

  logic request_seen;

  sync_bit u_lock_sync (
    .clk      (clk),
    .data_in  (lock),
    .data_out (stat_lock)
  );

  sync_bit u_request_sync (
    .clk      (clk),
    .data_in  (transfer_request),
    .data_out (request_seen)
  );

  // Take each new PRBS count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transfer_ack <= 1'b0;
    end else begin
      transfer_ack <= request_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (!cfg_prbs_en) begin
      stat_prbs_errors <= '0;
    end else if (request_seen != transfer_ack) begin
      stat_prbs_errors <= transfer_count;
    end
  end

endmodule
