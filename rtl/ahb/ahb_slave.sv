// AHB-Lite register slave
module ahb_slave (
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        scan_en,

  input  logic        ahb_hsel,
  input  logic [31:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  input  logic        core_in_reset,
  input  logic        bridge_idle,
  input  logic        bridge_done,
  input  logic [31:0] bridge_read_data,
  output logic        bridge_start,
  output logic        bridge_write,
  output logic [9:0]  bridge_address,
  output logic [15:0] bridge_write_data
);

  logic transfer;
  logic supported;
  logic waiting;
  logic started;
  logic error_first;
  logic finished;
  logic write_phase;
  logic [9:0] address_phase;
  logic read_data_clk;
  logic [2:0] reset_transfers;
  logic drop;
  logic [2:0] write_settle;
  logic write_data_clk;
  logic [15:0] write_data;

  // Decode the address phase
  assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign supported = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'b00);

  // Start the core access once the bridge is free and reset has ended
  assign bridge_start = hrst_n & waiting & ~started & ~write_settle[0] & bridge_idle & ~core_in_reset;
  assign bridge_write = write_phase;
  assign bridge_address = address_phase;
  assign bridge_write_data = write_data;
  assign finished = started & bridge_done;

  // Capture write data in the first data-phase cycle
  // A master in reset no longer drives the write's data, and the fall of
  // hrst_n reaches this logic only through its synchronizer. The data is
  // taken at the first data-phase edge, and the write starts two cycles
  // later. By then a fall before that edge has reached the synchronized
  // reset even after a late resolution, so such a write is dropped.
  always_ff @(posedge hclk) begin
    if (transfer) begin
      write_settle <= {3{ahb_hwrite}};
    end else begin
      write_settle <= {1'b0, write_settle[2:1]};
    end
  end

  clock_gate u_write_data_gate (
    .clk         (hclk),
    .enable      (write_settle[2]),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_data <= ahb_hwdata[15:0];
  end

  // Hold a transfer taken during reset
  // The synchronized reset ends up to four cycles after hrst_n rises, and a
  // master released by hrst_n itself may start a transfer in that time. Such
  // a transfer is held until reset ends. Reset drops every other state, so
  // that nothing from before reset or from power-up outlives it.
  always_ff @(posedge hclk) begin
    reset_transfers <= {reset_transfers[1:0], transfer & ~hrst_n};
  end

  assign drop = ~hrst_n & ~transfer & ~(|reset_transfers);

  // Data phase state
  // A new transfer replaces whatever access still waits. HREADY is high only
  // after that access was answered or after a bus reset, and in the second
  // case the old access must not answer the new one. A core reset seen on
  // hclk ends a waiting transfer with ERROR, since the bridge drops its
  // request and no acknowledgement will come.
  always_ff @(posedge hclk) begin
    if (drop) begin
      waiting <= 1'b0;
      started <= 1'b0;
      error_first <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else if (transfer && (!supported || core_in_reset)) begin
      waiting <= 1'b0;
      started <= 1'b0;
      error_first <= 1'b1;
      ahb_hreadyout <= 1'b0;
      ahb_hresp <= 1'b1;
    end else if (transfer) begin
      waiting <= 1'b1;
      started <= 1'b0;
      error_first <= 1'b0;
      ahb_hreadyout <= 1'b0;
      ahb_hresp <= 1'b0;
    end else if (waiting) begin
      if (core_in_reset) begin
        waiting <= 1'b0;
        error_first <= 1'b1;
        ahb_hresp <= 1'b1;
      end else if (finished) begin
        waiting <= 1'b0;
        ahb_hreadyout <= 1'b1;
      end
      if (bridge_start) begin
        started <= 1'b1;
      end
    end else if (error_first) begin
      error_first <= 1'b0;
      ahb_hreadyout <= 1'b1;
    end else begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end
  end

  // Hold the address phase
  always_ff @(posedge hclk) begin
    if (transfer) begin
      write_phase <= ahb_hwrite;
      address_phase <= ahb_haddr[11:2];
    end
  end

  // Return read data
  clock_gate u_read_data_gate (
    .clk         (hclk),
    .enable      (finished & ~write_phase),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    ahb_hrdata <= bridge_read_data;
  end

endmodule
