// Gray-coded buffer pointer
module gray_pointer #(
  parameter int DEPTH = 32,
  localparam int COUNT_WIDTH = $clog2(2 * DEPTH)
) (
  input  logic                   clk,
  input  logic                   clear,
  input  logic                   advance,
  output logic [DEPTH-1:0]       select,
  output logic [COUNT_WIDTH-1:0] offset,
  output logic [COUNT_WIDTH-1:0] gray
);

  // A depth that is not a power of two counts through the middle of the
  // reflected code, from BASE to BASE + 2 * DEPTH - 1. Its two ends then
  // differ in the top bit alone, so the wrap is a single-bit step too.
  localparam int BASE = 2 ** (COUNT_WIDTH - 1) - DEPTH;
  localparam logic [COUNT_WIDTH-1:0] FIRST_OFFSET = COUNT_WIDTH'(BASE);
  localparam logic [COUNT_WIDTH-1:0] LAST_OFFSET = COUNT_WIDTH'(BASE + 2 * DEPTH - 1);

  logic [COUNT_WIDTH-1:0] offset_step;

  // Precompute the next position
  assign offset_step = offset == LAST_OFFSET ? FIRST_OFFSET : offset + 1'b1;

  // Keep the row as a one-hot select, so that no row decoder sits in the
  // read multiplexer or in the clock gate enables.
  always_ff @(posedge clk) begin
    if (clear) begin
      select <= DEPTH'(1);
      offset <= FIRST_OFFSET;
      gray <= FIRST_OFFSET ^ (FIRST_OFFSET >> 1);
    end else if (advance) begin
      select <= {select[DEPTH-2:0], select[DEPTH-1]};
      offset <= offset_step;
      gray <= offset_step ^ (offset_step >> 1);
    end
  end

endmodule
