// Lane input registers
module lane_receiver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  output logic        deskew_pop,
  input  logic        deskew_flush,
  input  logic        deskew_valid,
  input  logic [31:0] deskew_data,
  input  logic        deskew_os,
  input  logic        deskew_os_start,
  input  logic        deskew_skp_end,
  input  logic        deskew_sds,
  input  logic [5:0]  deskew_level,
  input  logic        stat_lock,
  input  logic        stat_rx_reset,

  input  logic        pop_allowed,
  input  logic        consume,
  output logic        available,
  output logic [5:0]  level,
  output logic        head_valid,
  output logic [31:0] head_data,
  output logic        head_os,
  output logic        head_os_start,
  output logic        head_skp_end,
  output logic        head_sds,
  output logic        lock,
  output logic        rx_reset
);

  localparam int DEPTH = 3;

  typedef struct packed {
    logic [31:0] data;
    logic        os;
    logic        os_start;
    logic        skp_end;
    logic        sds;
  } lane_word_t;

  lane_word_t       entries [DEPTH];
  lane_word_t       arriving;
  lane_word_t       head;
  logic [1:0]       count;
  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;
  logic [1:0]       kept;
  logic [2:0]       claimed;
  logic [5:0]       outstanding;
  logic             pop_previous;

  // Register the lane status
  // A flush empties the lane FIFO at the same edge, so the level taken before
  // it is dropped.
  always_ff @(posedge clk) begin
    if (deskew_flush) begin
      level <= '0;
    end else begin
      level <= deskew_level;
    end
    lock <= stat_lock;
    rx_reset <= stat_rx_reset;
  end

  // Count words left in the lane FIFO
  // The lane's level already counts the pop taken at the edge that loaded it,
  // so only the pop in flight and the one just issued are subtracted.
  assign outstanding = 6'(deskew_pop) + 6'(pop_previous);
  assign available = level > outstanding;

  // Pop while the queue has room for every word in flight
  // The pop in flight at a flush returns nothing, since the lane clears at
  // the same edge.
  assign claimed = 3'(count) - 3'(consume) + 3'(pop_previous) + 3'(deskew_pop);

  always_ff @(posedge clk) begin
    if (!rst_n || deskew_flush) begin
      deskew_pop <= 1'b0;
      pop_previous <= 1'b0;
    end else begin
      deskew_pop <= available & pop_allowed & (claimed <= 3'd2);
      pop_previous <= deskew_pop;
    end
  end

  // Write arriving words in turn
  // The entries form a ring with one-hot pointers. A word is written once and
  // never moved, which saves a multiplexer on every entry bit.
  assign arriving = {deskew_data, deskew_os, deskew_os_start, deskew_skp_end, deskew_sds};
  assign kept = count - 2'(consume);

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic       entry_clk;
    lane_word_t stored;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (deskew_valid & write_select[index]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= arriving;
    end

    assign entries[index] = stored;
  end

  // Rotate the pointers
  // A flush drops the queued words and the word arriving from the lane.
  always_ff @(posedge clk) begin
    if (!rst_n || deskew_flush) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
    end else begin
      if (deskew_valid) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (consume) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || deskew_flush) begin
      count <= '0;
    end else begin
      count <= kept + 2'(deskew_valid);
    end
  end

  // Check the room reserved for words in flight
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(deskew_valid && kept == 2'(DEPTH)));
    end
  end

  // Select the head entry
  always_comb begin
    head = '0;
    for (int index = 0; index < DEPTH; index++) begin
      head = head | (entries[index] & {$bits(lane_word_t){read_select[index]}});
    end
  end

  assign head_valid = count != '0;
  assign head_data = head.data;
  assign head_os = head.os;
  assign head_os_start = head.os_start;
  assign head_skp_end = head.skp_end;
  assign head_sds = head.sds;

endmodule
