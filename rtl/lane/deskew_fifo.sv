// Deskew FIFO
module deskew_fifo #(
  localparam int DEPTH = 32,
  localparam int WIDTH = 36
) (
  input  logic             clk,
  input  logic             hold,
  input  logic             flush,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_word,
  input  logic             pop,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_word,
  output logic [5:0]       level,
  output logic             pushed_data,
  output logic             pushed_sds
);

  // Word fields
  localparam int OS_BIT = 32;
  localparam int SDS_BIT = 35;

  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;
  logic             clear;
  logic             push_taken;
  logic             pop_taken;
  logic             empty;
  logic             full;
  logic [5:0]       level_up;
  logic [5:0]       level_down;
  logic [WIDTH-1:0] rows [DEPTH];
  logic [WIDTH-1:0] head;

  // Empty and full are registered beside the level, and both neighbours of
  // the level are formed ahead of the pop: deskew_pop arrives late in the
  // cycle and only selects among them.
  assign clear = hold || flush;
  assign push_taken = push && !full;
  assign pop_taken = pop && !empty;
  assign level_up = level + 6'd1;
  assign level_down = level - 6'd1;

  // Store rows on gated clocks
  for (genvar row = 0; row < DEPTH; row++) begin : storage
    logic             row_clk;
    logic [WIDTH-1:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push_taken && write_select[row]),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      stored <= push_word;
    end

    assign rows[row] = stored;
  end

  // Move the one-hot pointers and the level
  // A clear also drops the word pushed and the pop given in its cycle.
  always_ff @(posedge clk) begin
    if (clear) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      level <= '0;
      empty <= 1'b1;
      full <= 1'b0;
    end else begin
      if (push_taken) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop_taken) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      case ({push_taken, pop_taken})
        2'b10: begin
          level <= level_up;
          empty <= 1'b0;
          full <= level == 6'(DEPTH - 1);
        end
        2'b01: begin
          level <= level_down;
          empty <= level == 6'd1;
          full <= 1'b0;
        end
        default: begin
          level <= level;
          empty <= empty;
          full <= full;
        end
      endcase
    end
  end

  // Select the head
  always_comb begin
    head = '0;
    for (int row = 0; row < DEPTH; row++) begin
      head = head | (rows[row] & {WIDTH{read_select[row]}});
    end
  end

  // Flag the popped word
  always_ff @(posedge clk) begin
    if (clear) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= pop_taken;
    end
  end

  // Mark the words offered at the tail
  // The top follows lane 0's flit framing from these marks, because a flush
  // drops words that it has not counted yet. A word that the clear drops in
  // its own cycle, or that a full FIFO refuses, is marked too, since it is
  // part of the stream.
  always_ff @(posedge clk) begin
    pushed_data <= push && !push_word[OS_BIT];
    pushed_sds <= push && push_word[SDS_BIT];
  end

  // Load the head on every cycle
  // The word counts only in the cycle after a pop, when out_valid is high,
  // so the output register takes no enable from the late deskew_pop.
  always_ff @(posedge clk) begin
    out_word <= head;
  end

endmodule
