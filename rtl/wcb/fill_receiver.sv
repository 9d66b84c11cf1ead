// Fill beat receiver
module fill_receiver (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   fill_valid,
  output logic                   fill_ready,
  input  logic                   fill_kind,
  input  logic [3:0]             fill_line,
  input  logic [3:0]             fill_gen,
  input  logic [5:0]             fill_sector,
  input  logic                   fill_half,
  input  logic [255:0]           fill_data,

  input  logic                   east_open,
  output logic                   east_reset_done,

  input  logic                   filling,
  input  logic [3:0]             next_line,
  input  logic [3:0]             next_gen,
  input  logic                   fill_dirty,

  output logic                   fill_write_valid,
  output logic                   fill_write_enable,
  output logic [2:0]             fill_bank,
  output logic [7:0]             fill_bank_select,
  output logic [7:0]             fill_row,
  output logic [5:0]             fill_head_sector,
  output logic [255:0]           fill_write_data,
  input  logic                   fill_grant,

  output logic                   fill_present,
  output logic                   fill_urgent
);

  localparam logic KIND_RESET_DONE = 1'b1;

  // one beat at a time; a new beat is taken in the cycle the held one leaves
  logic         held;
  logic         done;
  logic [3:0]   fill_head_line;
  logic         data_clk;
  logic         head_kind;
  logic [3:0]   head_gen;
  logic         head_half;
  logic         head_same;
  logic         head_match;
  logic         accept;

  assign fill_ready = rst_n & (~held | done);
  assign accept = fill_valid & fill_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else if (accept) begin
      held <= 1'b1;
    end else if (done) begin
      held <= 1'b0;
    end
  end

  clock_gate data_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    head_kind <= fill_kind;
    fill_head_line <= fill_line;
    head_gen <= fill_gen;
    fill_head_sector <= fill_sector;
    fill_bank_select <= 8'(1) << fill_sector[2:0];
    head_half <= fill_half;
    fill_write_data <= fill_data;
  end

  // Compare the held beat's line and generation with the FILLING line's one
  // cycle ahead, on the values that both registers take at the next edge, so
  // that the bank grant does not wait for the compare.
  logic [3:0] head_line_next;
  logic [3:0] head_gen_next;

  assign head_line_next = accept ? fill_line : fill_head_line;
  assign head_gen_next = accept ? fill_gen : head_gen;

  always_ff @(posedge clk) begin
    head_same <= (head_line_next == next_line) & (head_gen_next == next_gen);
  end

  assign head_match = filling & head_same;

  // Drop RESET_DONE, beats before it, and beats of no FILLING line at once.
  assign east_reset_done = held & (head_kind == KIND_RESET_DONE);
  assign fill_write_valid = held & (head_kind != KIND_RESET_DONE) & east_open & head_match;
  assign done = held & (~fill_write_valid | fill_grant);

  // Write only where the sector is still not dirty in the cycle of the write,
  // so that a store that landed during the fill wins.
  assign fill_write_enable = ~fill_dirty;
  assign fill_bank = fill_head_sector[2:0];
  assign fill_row = {fill_head_line, fill_head_sector[5:3], head_half};

  // half 1 makes the sector present
  assign fill_present = fill_grant & head_half;

  // A beat that has found its bank taken by a store write stops the next
  // store to that bank at M1, so that fill_ready is low for four cycles at
  // most.
  logic blocked;
  logic blocked_before;

  assign blocked = fill_write_valid & ~fill_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocked_before <= 1'b0;
    end else begin
      blocked_before <= blocked;
    end
  end

  assign fill_urgent = blocked & blocked_before;

endmodule
