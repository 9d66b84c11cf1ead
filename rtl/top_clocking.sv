// Top clock roots and resets
module top_clocking (
  input  logic core_clk,
  input  logic hclk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic core_rst_n,
  input  logic hrst_n,
  output logic core_clk_root,
  output logic hclk_root,
  output logic core_rst_sync_n,
  output logic hrst_sync_n
);

  // Select scan_clk in shift mode
  clock_mux u_core_clk_mux (
    .clk_func    (core_clk),
    .clk_scan    (scan_clk),
    .select_scan (scan_mode),
    .clk_out     (core_clk_root)
  );

  clock_mux u_hclk_mux (
    .clk_func    (hclk),
    .clk_scan    (scan_clk),
    .select_scan (scan_mode),
    .clk_out     (hclk_root)
  );

  // Synchronize each reset to its domain
  reset_sync u_core_reset_sync (
    .clk       (core_clk_root),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_sync_n)
  );

  reset_sync u_hclk_reset_sync (
    .clk       (hclk_root),
    .rst_in_n  (hrst_n),
    .scan_mode (scan_mode),
    .rst_out_n (hrst_sync_n)
  );

endmodule
