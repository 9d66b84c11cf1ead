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
  input  logic                   evict_start,
  input  logic [3:0]             start_line,
  input  logic [3:0]             start_gen,
  input  logic [3:0]             victim,
  input  logic [3:0]             filling_gen,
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

  // The held beat goes to the banks, and a spare entry catches the beat that
  // arrives while it waits. fill_ready is a flip-flop, low while the spare
  // entry is full, so the port never waits on the bank grant.
  logic         held;
  logic         spare_valid;
  logic         spare_next;
  logic         done;
  logic         head_free;
  logic         head_load;
  logic         spare_load;
  logic         accept;

  assign accept = fill_valid & fill_ready;
  assign head_free = ~held | done;
  assign head_load = head_free & (spare_valid | accept);
  assign spare_load = accept & ~head_free;
  assign spare_next = (spare_valid | accept) & ~head_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      held <= ~head_free | spare_valid | accept;
      spare_valid <= spare_next;
    end
  end

  // Keep the port's copy of the spare state in a flip-flop of its own, so
  // that it drives the pin and the accept gate alone.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_ready <= 1'b0;
    end else begin
      fill_ready <= ~spare_next;
    end
  end

  // spare entry
  logic         spare_clk;
  logic         spare_kind;
  logic [3:0]   spare_line;
  logic [3:0]   spare_gen;
  logic [5:0]   spare_sector;
  logic         spare_half;
  logic [255:0] spare_data;

  clock_gate spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_kind <= fill_kind;
    spare_line <= fill_line;
    spare_gen <= fill_gen;
    spare_sector <= fill_sector;
    spare_half <= fill_half;
    spare_data <= fill_data;
  end

  // held beat, from the spare entry whenever it is full, else from the port
  logic         data_clk;
  logic         head_kind;
  logic [3:0]   fill_head_line;
  logic [3:0]   head_gen;
  logic         head_half;
  logic [5:0]   load_sector;

  assign load_sector = spare_valid ? spare_sector : fill_sector;

  clock_gate data_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    head_kind <= spare_valid ? spare_kind : fill_kind;
    fill_head_line <= spare_valid ? spare_line : fill_line;
    head_gen <= spare_valid ? spare_gen : fill_gen;
    fill_head_sector <= load_sector;
    fill_bank_select <= 8'(1) << load_sector[2:0];
    head_half <= spare_valid ? spare_half : fill_half;
    fill_write_data <= spare_valid ? spare_data : fill_data;
  end

  // Compare the held beat's line and generation with the FILLING line's one
  // cycle ahead, on the values that both registers take at the next edge.
  // The spare entry and the held beat are compared with the current victim
  // and with the line that a start would load, so evict_start only selects.
  // A beat from the port arrives last, so it meets the selected values.
  logic [3:0] next_line;
  logic [3:0] next_gen;
  logic       same_spare;
  logic       same_port;
  logic       same_head;
  logic       head_same;
  logic       head_match;

  assign next_line = evict_start ? start_line : victim;
  assign next_gen = evict_start ? start_gen : filling_gen;
  assign same_port = (fill_line == next_line) & (fill_gen == next_gen);

  always_comb begin
    if (evict_start) begin
      same_spare = (spare_line == start_line) & (spare_gen == start_gen);
      same_head = (fill_head_line == start_line) & (head_gen == start_gen);
    end else begin
      same_spare = (spare_line == victim) & (spare_gen == filling_gen);
      same_head = (fill_head_line == victim) & (head_gen == filling_gen);
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_same <= spare_valid ? same_spare : same_port;
    end else begin
      head_same <= same_head;
    end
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
  // store to that bank at M1, so that the held beat waits four cycles at
  // most, and fill_ready is low for four cycles at most.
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

  // check the spare entry against ready and the held beat
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(spare_valid && (fill_ready || !held)));
    end
  end

endmodule
