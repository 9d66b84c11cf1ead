// hclk to core_clk register handshake
module ahb_bridge (
  input  logic        hclk,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,

  input  logic        bridge_start,
  input  logic        bridge_write,
  input  logic [9:0]  bridge_address,
  input  logic [15:0] bridge_write_data,
  output logic        bridge_idle,
  output logic        bridge_done,
  output logic [31:0] bridge_read_data,
  output logic        core_in_reset,

  output logic        access_valid,
  output logic        access_write,
  output logic [9:0]  access_address,
  output logic [15:0] access_write_data,
  input  logic [31:0] access_read_data
);

  logic core_rst_hclk_n;
  logic request;
  logic request_write;
  logic [9:0] request_address;
  logic [15:0] request_data;
  logic acknowledge;
  logic acknowledge_hclk;
  logic request_core;
  logic hclk_in_reset;
  logic armed;
  logic take;
  logic [31:0] read_data;
  logic request_clk;
  logic access_clk;
  logic read_data_clk;

  // Bring core reset to hclk
  // The input is the core-side synchronized reset, so hclk always leaves
  // reset after the core side does and its request finds the core armed.
  reset_sync u_core_reset_sync (
    .clk       (hclk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_hclk_n)
  );

  assign core_in_reset = ~core_rst_hclk_n;

  // Synchronize the acknowledgement
  sync_bit u_acknowledge_sync (
    .clk      (hclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_hclk)
  );

  // Raise and drop the request
  // Only core reset clears it. After an hrst_n alone the handshake runs to
  // its end unanswered, so the core side never sees a shortened request.
  always_ff @(posedge hclk) begin
    if (!core_rst_hclk_n) begin
      request <= 1'b0;
    end else if (bridge_start) begin
      request <= 1'b1;
    end else if (acknowledge_hclk) begin
      request <= 1'b0;
    end
  end

  // Hold the request fields
  clock_gate u_request_gate (
    .clk         (hclk),
    .enable      (bridge_start),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= bridge_write;
    request_address <= bridge_address;
    request_data <= bridge_write_data;
  end

  assign bridge_idle = ~request & ~acknowledge_hclk;
  assign bridge_done = request & acknowledge_hclk;
  assign bridge_read_data = read_data;

  // Synchronize the request
  sync_bit u_request_sync (
    .clk      (core_clk),
    .data_in  (request),
    .data_out (request_core)
  );

  // Synchronize the hclk view of core reset
  sync_bit u_reset_echo_sync (
    .clk      (core_clk),
    .data_in  (core_in_reset),
    .data_out (hclk_in_reset)
  );

  // Take a request once the line was seen low after reset
  // Arming waits until hclk has seen this reset too. A request that hclk
  // raised before then, even one that rose after the core left reset, is
  // answered with ERROR on hclk and must not execute here.
  assign take = armed & request_core & ~acknowledge & ~access_valid;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      armed <= 1'b0;
      access_valid <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (hclk_in_reset && !request_core) begin
        armed <= 1'b1;
      end
      access_valid <= take;
      if (access_valid) begin
        acknowledge <= 1'b1;
      end else if (!request_core) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Copy the request fields into core_clk
  clock_gate u_access_gate (
    .clk         (core_clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= request_write;
    access_address <= request_address;
    access_write_data <= request_data;
  end

  // Hold the read data while acknowledged
  clock_gate u_read_data_gate (
    .clk         (core_clk),
    .enable      (access_valid),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    read_data <= access_read_data;
  end

endmodule
