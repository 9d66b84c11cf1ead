// Clock multiplexer cells
module clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic select_scan,
  output logic clk_out
);

  logic select_func;

  INVx2_ASAP7_75t_L select_inverter (
    .A (select_scan),
    .Y (select_func)
  );

  // One AND-OR cell, so the constraints can name a fixed output pin
  AO22x2_ASAP7_75t_L clock_select (
    .A1 (clk_scan),
    .A2 (select_scan),
    .B1 (clk_func),
    .B2 (select_func),
    .Y  (clk_out)
  );

endmodule
