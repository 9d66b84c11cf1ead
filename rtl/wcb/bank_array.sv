// WCB bank array
module bank_array (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic [7:0]             bank_enable,
  input  logic [7:0]             bank_write,
  input  logic                   store_load,
  input  logic [7:0]             bank_fill,
  input  logic [7:0][7:0]        bank_address,
  input  logic [255:0]           store_data,
  input  logic [255:0]           fill_data,
  input  logic [2:0]             read_select,
  output logic [255:0]           read_data
);

  // Bank b holds the sectors s with s mod 8 = b, at row {line, s / 8, half}.
  logic [7:0][255:0] bank_data;
  logic [255:0]      store_held;
  logic              store_clk;

  // Store halves pass through a register in the shared channel, because the
  // store buffer's read data cannot reach all eight banks in its own cycle.
  clock_gate store_gate (
    .clk         (clk),
    .enable      (store_load),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  always_ff @(posedge store_clk) begin
    store_held <= store_data;
  end

  // Select each bank's write data with two enables rather than a
  // multiplexer, which maps to one gate a bit.
  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic         store_select;
    logic [255:0] write_data;

    assign store_select = bank_write[b] & ~bank_fill[b];
    assign write_data = ({256{bank_fill[b]}} & fill_data) | ({256{store_select}} & store_held);

    sram_256x256 u_sram (
      .clk          (clk),
      .chip_enable  (bank_enable[b]),
      .write_enable (bank_write[b]),
      .address      (bank_address[b]),
      .write_data   (write_data),
      .read_data    (bank_data[b])
    );
  end

  // eviction read mux
  assign read_data = bank_data[read_select];

endmodule
