// WCB bank array
module bank_array (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic [7:0]             bank_enable,
  input  logic [7:0]             bank_write,
  input  logic                   store_load,
  input  logic [7:0]             bank_store,
  input  logic [7:0]             bank_free,
  input  logic [7:0][7:0]        bank_address,
  input  logic [255:0]           store_data,
  input  logic [255:0]           fill_data,
  input  logic [3:0][7:0]        read_select,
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

  // Select each bank's write data by the store decode and its inverse, both
  // registers. A bank that writes without a store writes a fill beat.
  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic [255:0] write_data;

    assign write_data = ({256{bank_store[b]}} & store_held) | ({256{bank_free[b]}} & fill_data);

    sram_256x256 u_sram (
      .clk          (clk),
      .chip_enable  (bank_enable[b]),
      .write_enable (bank_write[b]),
      .address      (bank_address[b]),
      .write_data   (write_data),
      .read_data    (bank_data[b])
    );
  end

  // eviction read mux, by a registered one-hot select
  // Each quarter of the data takes its own copy of the select.
  always_comb begin
    read_data = '0;
    for (int quarter = 0; quarter < 4; quarter++) begin
      for (int b = 0; b < 8; b++) begin
        read_data[64 * quarter +: 64] = read_data[64 * quarter +: 64]
                                      | (bank_data[b][64 * quarter +: 64] & {64{read_select[quarter][b]}});
      end
    end
  end

endmodule
