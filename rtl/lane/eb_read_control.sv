// Elastic buffer read control
module eb_read_control #(
  parameter int DEPTH = 32,
  localparam int COUNT_WIDTH = $clog2(2 * DEPTH)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   entry_valid,
  input  logic                   entry_removable,
  input  logic                   entry_skp_end,
  input  logic [COUNT_WIDTH-1:0] write_gray,
  input  logic                   write_request,
  input  logic                   write_zero,
  output logic [DEPTH-1:0]       read_select,
  output logic [COUNT_WIDTH-1:0] read_gray,
  output logic                   read_request,
  output logic                   read_zero,
  output logic                   hold,
  output logic                   out_valid,
  output logic                   out_copy
);

  // The write pointer arrives late, so the fill seen here runs one or two
  // entries below the true fill.
  localparam int START_MARK = DEPTH / 2;
  localparam int LOW_MARK = DEPTH / 2 - 3;
  localparam int EMPTY_MARK = 1;
  localparam logic [COUNT_WIDTH-1:0] FIRST_OFFSET = COUNT_WIDTH'(2 ** (COUNT_WIDTH - 1) - DEPTH);

  logic                   pointer_clear;
  logic [COUNT_WIDTH-1:0] read_offset;
  logic [COUNT_WIDTH-1:0] write_offset_seen;
  logic [COUNT_WIDTH-1:0] write_offset;
  logic [COUNT_WIDTH-1:0] write_offset_previous;
  logic [COUNT_WIDTH-1:0] write_step;
  logic [COUNT_WIDTH-1:0] fill;
  logic                   below_low;
  logic                   empty;
  logic                   centred;
  logic                   started;
  logic                   repeated_in_set;
  logic                   reading;
  logic                   repeat_skp;
  logic                   repeat_bubble;
  logic                   advance;

  reset_handshake u_handshake (
    .clk           (clk),
    .rst_n         (rst_n),
    .other_request (write_request),
    .other_zero    (write_zero),
    .pointer_zero  (read_offset == FIRST_OFFSET),
    .request       (read_request),
    .hold          (hold),
    .clear         (pointer_clear),
    .zero          (read_zero)
  );

  // Decode the write pointer
  // Until the other side acknowledges a reset, its pointer is taken as zero,
  // because the synchronizers may still hold its old value.
  gray_decode #(
    .WIDTH (COUNT_WIDTH)
  ) u_write_decode (
    .gray   (write_gray),
    .binary (write_offset_seen)
  );

  assign write_offset = read_request ? FIRST_OFFSET : write_offset_seen;

  // Measure the fill
  pointer_distance #(
    .DEPTH (DEPTH)
  ) u_fill (
    .leading  (write_offset),
    .trailing (read_offset),
    .distance (fill)
  );

  always_ff @(posedge clk) begin
    below_low <= fill <= COUNT_WIDTH'(LOW_MARK);
    empty <= fill <= COUNT_WIDTH'(EMPTY_MARK);
    centred <= fill >= COUNT_WIDTH'(START_MARK);
  end

  // Start reading at half full
  always_ff @(posedge clk) begin
    if (hold) begin
      started <= 1'b0;
    end else if (centred) begin
      started <= 1'b1;
    end
  end

  // Repeat below the low mark
  // A bubble can always be read twice. A SKP word is repeated once per set,
  // and its second copy loses os_start.
  assign reading = started && !empty;
  assign repeat_skp = below_low && entry_valid && entry_removable && !repeated_in_set;
  assign repeat_bubble = below_low && !entry_valid;
  assign advance = reading && !repeat_skp && !repeat_bubble;

  always_ff @(posedge clk) begin
    if (hold) begin
      repeated_in_set <= 1'b0;
    end else if (reading && entry_valid && entry_skp_end) begin
      repeated_in_set <= 1'b0;
    end else if (reading && repeat_skp) begin
      repeated_in_set <= 1'b1;
    end
  end

  gray_pointer #(
    .DEPTH (DEPTH)
  ) u_pointer (
    .clk     (clk),
    .clear   (pointer_clear),
    .advance (advance),
    .select  (read_select),
    .offset  (read_offset),
    .gray    (read_gray)
  );

  // Flag the word and its second copy
  always_ff @(posedge clk) begin
    out_valid <= reading && entry_valid;
  end

  always_ff @(posedge clk) begin
    if (hold) begin
      out_copy <= 1'b0;
    end else if (reading) begin
      out_copy <= repeat_skp;
    end
  end

  // Check the crossing
  // The other clock can be the faster one, so two steps may fall between
  // samples, but never more, and never a step back.
  pointer_distance #(
    .DEPTH (DEPTH)
  ) u_write_step (
    .leading  (write_offset),
    .trailing (write_offset_previous),
    .distance (write_step)
  );

  always_ff @(posedge clk) begin
    write_offset_previous <= write_offset;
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
      assert (write_step <= COUNT_WIDTH'(2));
      assert (!started || !empty);
    end
  end

endmodule
