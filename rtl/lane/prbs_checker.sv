// PRBS31 checker
module prbs_checker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_prbs_en,
  input  logic [31:0] raw_data,
  input  logic        raw_valid,
  input  logic        transfer_ack,
  output logic        transfer_request,
  output logic [15:0] transfer_count
);

  logic            enable;
  logic            ack_seen;
  logic [31:0]     previous;
  logic [63:0]     history;
  logic [31:0]     mismatch;
  logic [3:0][3:0] group_sum;
  logic [3:0][3:0] group_errors;
  logic [5:0]      word_errors;
  logic [16:0]     error_sum;
  logic [15:0]     error_count;

  sync_bit u_enable_sync (
    .clk      (clk),
    .data_in  (cfg_prbs_en),
    .data_out (enable)
  );

  sync_bit u_ack_sync (
    .clk      (clk),
    .data_in  (transfer_ack),
    .data_out (ack_seen)
  );

  always_ff @(posedge clk) begin
    if (raw_valid) begin
      previous <= raw_data;
    end
  end

  // Compare each bit with bits n-31 and n-28
  assign history = {raw_data, previous};

  always_ff @(posedge clk) begin
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      mismatch[bit_index] <= enable && raw_valid && (history[32 + bit_index] ^ history[1 + bit_index] ^ history[4 + bit_index]);
    end
  end

  // Count mismatches in two steps
  always_comb begin
    for (int group = 0; group < 4; group++) begin
      group_sum[group] = '0;
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        group_sum[group] = group_sum[group] + 4'(mismatch[8 * group + bit_index]);
      end
    end
  end

  always_ff @(posedge clk) begin
    group_errors <= group_sum;
    word_errors <= 6'(group_errors[0]) + 6'(group_errors[1]) + 6'(group_errors[2]) + 6'(group_errors[3]);
  end

  // Accumulate the errors
  assign error_sum = {1'b0, error_count} + 17'(word_errors);

  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      error_count <= '0;
    end else begin
      error_count <= error_sum[16] ? 16'hFFFF : error_sum[15:0];
    end
  end

  // Hand the count to core_clk
  // The count is copied only when the previous copy has been acknowledged,
  // so transfer_count is stable whenever core_clk samples it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transfer_request <= 1'b0;
      transfer_count <= '0;
    end else if (ack_seen == transfer_request) begin
      transfer_request <= !transfer_request;
      transfer_count <= error_count;
    end
  end

endmodule
