// Elastic buffer write control
module eb_write_control #(
  parameter int DEPTH = 32,
  localparam int COUNT_WIDTH = $clog2(2 * DEPTH)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   entry_valid,
  input  logic                   entry_removable,
  input  logic                   entry_os_start,
  input  logic                   entry_skp_end,
  input  logic [COUNT_WIDTH-1:0] read_gray,
  input  logic                   read_request,
  input  logic                   read_zero,
  output logic [DEPTH-1:0]       write_select,
  output logic                   write_enable,
  output logic [COUNT_WIDTH-1:0] write_gray,
  output logic                   write_request,
  output logic                   write_zero
);

  // The read pointer arrives late, so the fill seen here runs one or two
  // entries above the true fill.
  localparam int HIGH_MARK = DEPTH / 2 + 3;
  localparam int FULL_MARK = DEPTH - 1;
  localparam logic [COUNT_WIDTH-1:0] FIRST_OFFSET = COUNT_WIDTH'(2 ** (COUNT_WIDTH - 1) - DEPTH);

  logic                   hold;
  logic                   pointer_clear;
  logic [COUNT_WIDTH-1:0] write_offset;
  logic [COUNT_WIDTH-1:0] read_offset_seen;
  logic [COUNT_WIDTH-1:0] read_offset;
  logic [COUNT_WIDTH-1:0] read_offset_previous;
  logic [COUNT_WIDTH-1:0] read_step;
  logic [COUNT_WIDTH-1:0] fill;
  logic                   above_high;
  logic                   full;
  logic                   dropped_in_set;
  logic                   drop_skp;
  logic                   drop_bubble;

  reset_handshake u_handshake (
    .clk           (clk),
    .rst_n         (rst_n),
    .other_request (read_request),
    .other_zero    (read_zero),
    .pointer_zero  (write_offset == FIRST_OFFSET),
    .request       (write_request),
    .hold          (hold),
    .clear         (pointer_clear),
    .zero          (write_zero)
  );

  // Decode the read pointer
  // Until the other side acknowledges a reset, its pointer is taken as zero,
  // because the synchronizers may still hold its old value.
  gray_decode #(
    .WIDTH (COUNT_WIDTH)
  ) u_read_decode (
    .gray   (read_gray),
    .binary (read_offset_seen)
  );

  assign read_offset = write_request ? FIRST_OFFSET : read_offset_seen;

  // Measure the fill
  pointer_distance #(
    .DEPTH (DEPTH)
  ) u_fill (
    .leading  (write_offset),
    .trailing (read_offset),
    .distance (fill)
  );

  always_ff @(posedge clk) begin
    above_high <= fill >= COUNT_WIDTH'(HIGH_MARK);
    full <= fill >= COUNT_WIDTH'(FULL_MARK);
  end

  // Drop above the high mark
  // A bubble carries nothing and can always go. A SKP word goes once per set
  // and never the first, which carries os_start, so one SKP word remains.
  assign drop_skp = above_high && entry_valid && entry_removable && !entry_os_start && !dropped_in_set;
  assign drop_bubble = above_high && !entry_valid;
  assign write_enable = !hold && !full && !drop_skp && !drop_bubble;

  always_ff @(posedge clk) begin
    if (hold) begin
      dropped_in_set <= 1'b0;
    end else if (entry_valid && entry_skp_end) begin
      dropped_in_set <= 1'b0;
    end else if (drop_skp) begin
      dropped_in_set <= 1'b1;
    end
  end

  gray_pointer #(
    .DEPTH (DEPTH)
  ) u_pointer (
    .clk     (clk),
    .clear   (pointer_clear),
    .advance (write_enable),
    .select  (write_select),
    .offset  (write_offset),
    .gray    (write_gray)
  );

  // Check the crossing
  // The other clock can be the faster one, so two steps may fall between
  // samples, but never more, and never a step back.
  pointer_distance #(
    .DEPTH (DEPTH)
  ) u_read_step (
    .leading  (read_offset),
    .trailing (read_offset_previous),
    .distance (read_step)
  );

  always_ff @(posedge clk) begin
    read_offset_previous <= read_offset;
  end

  // Check only once a reset has been seen
  // From a random start the hold flag and the pointers hold any value until
  // the first reset, and the gate-level runs start that way.
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !hold) begin
      assert (read_step <= COUNT_WIDTH'(2));
      assert (!full || drop_skp || drop_bubble);
    end
  end

endmodule
