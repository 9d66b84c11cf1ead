// Store buffer
module store_buffer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic [1:0]         wslot_valid,
  input  logic [1:0]         wslot_header,
  input  logic [1:0][1:0]    wslot_index,
  input  logic [1:0][127:0]  wslot_data,
  input  logic [1:0]         wslot_next_flit,
  input  logic               verdict_valid,
  input  logic               verdict_good,

  output logic               sb_ready,
  input  logic               sb_head_read,
  output logic [3:0]         sb_head_op,
  output logic [11:0]        sb_head_tag,
  output logic [45:0]        sb_head_addr,
  output logic [63:0]        sb_head_be,
  input  logic               sb_data_read,
  input  logic               sb_data_half,
  output logic [255:0]       sb_data,
  input  logic               sb_pop
);

  localparam logic [1:0] OPCODE_PARTIAL = 2'd2;

  // Pointers count modulo 64 so that 32 waiting entries differ from none.
  // The header pointer names the next free entry and the complete pointer the
  // entry whose data slots are arriving; the two are equal between writes.
  logic [5:0] header_pointer;
  logic [5:0] complete_pointer;
  logic [5:0] header_committed;
  logic [5:0] complete_committed;
  logic [5:0] read_pointer;
  logic [5:0] free_pointer;
  logic       verdict_bad;

  // Find whether the slots' entries are free
  // A rejected flit can carry a write that the remote holds no credit for,
  // so a header whose entry still holds a waiting write is dropped and moves
  // no pointer. Data slots are taken only while the header of their write
  // is held, which drops the data of a dropped header as well.
  logic header_free;
  logic write_open;

  assign header_free = 6'(header_pointer - free_pointer) < 6'd32;
  assign write_open = complete_pointer != header_pointer;

  // Classify slots
  // Slot 1 can carry the first data slot of a header taken in slot 0.
  logic [1:0] header_slot;
  logic [1:0] data_slot;
  logic [1:0] closing_slot;
  logic [1:0] current_flit;

  for (genvar s = 0; s < 2; s++) begin : g_slot
    assign header_slot[s] = wslot_valid[s] & wslot_header[s] & header_free;
    if (s == 0) begin : g_first
      assign data_slot[s] = wslot_valid[s] & ~wslot_header[s] & write_open;
    end else begin : g_second
      assign data_slot[s] = wslot_valid[s] & ~wslot_header[s] & (write_open | header_slot[0]);
    end
    assign closing_slot[s] = data_slot[s] & (wslot_index[s] == 2'd3);
    assign current_flit[s] = ~wslot_next_flit[s];
  end

  // count headers and finished writes
  logic [1:0] headers_all;
  logic [1:0] headers_current;
  logic [1:0] closings_all;
  logic [1:0] closings_current;

  assign headers_all = {1'b0, header_slot[0]} + {1'b0, header_slot[1]};
  assign headers_current = {1'b0, header_slot[0] & current_flit[0]} + {1'b0, header_slot[1] & current_flit[1]};
  assign closings_all = {1'b0, closing_slot[0]} + {1'b0, closing_slot[1]};
  assign closings_current = {1'b0, closing_slot[0] & current_flit[0]} + {1'b0, closing_slot[1] & current_flit[1]};

  assign verdict_bad = verdict_valid & ~verdict_good;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_pointer <= '0;
      complete_pointer <= '0;
      header_committed <= '0;
      complete_committed <= '0;
      read_pointer <= '0;
    end else begin
      if (verdict_bad) begin
        header_pointer <= header_committed;
        complete_pointer <= complete_committed;
      end else begin
        header_pointer <= header_pointer + 6'(headers_all);
        complete_pointer <= complete_pointer + 6'(closings_all);
      end

      if (verdict_valid && verdict_good) begin
        header_committed <= header_pointer + 6'(headers_current);
        complete_committed <= complete_pointer + 6'(closings_current);
      end

      if (sb_head_read) begin
        read_pointer <= read_pointer + 6'd1;
      end
    end
  end

  assign sb_ready = read_pointer != complete_committed;

  // Data reads address the entry whose header was read last, so the next
  // header can be read in the cycle of the previous entry's last data read.
  logic [4:0] read_entry;

  always_ff @(posedge clk) begin
    if (sb_head_read) begin
      read_entry <= read_pointer[4:0];
    end
  end

  // select the header slot
  logic         header_write;
  logic [125:4] header_word;
  logic [1:0]   header_op;
  logic [63:0]  header_be;

  assign header_write = |header_slot;
  assign header_word = header_slot[0] ? wslot_data[0][125:4] : wslot_data[1][125:4];
  assign header_op = header_slot[0] ? wslot_data[0][1:0] : wslot_data[1][1:0];
  assign header_be = (header_op == OPCODE_PARTIAL) ? header_word[125:62] : '1;

  // write the line address
  regfile_32x46 address_file (
    .clk           (clk),
    .write_enable  (header_write),
    .write_address (header_pointer[4:0]),
    .write_data    (header_word[61:16]),
    .read_enable   (sb_head_read),
    .read_address  (read_pointer[4:0]),
    .read_data     (sb_head_addr)
  );

  // write tag, opcode and byte enables
  logic [11:0] tag_array [32];
  logic [1:0]  op_array  [32];
  logic [63:0] be_array  [32];

  for (genvar e = 0; e < 32; e++) begin : g_entry
    logic        entry_write;
    logic        entry_clk;
    logic [11:0] tag;
    logic [1:0]  op;
    logic [63:0] be;

    assign entry_write = header_write & (header_pointer[4:0] == 5'(e));

    clock_gate entry_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      tag <= header_word[15:4];
      op <= header_op;
      be <= header_be;
    end

    assign tag_array[e] = tag;
    assign op_array[e] = op;
    assign be_array[e] = be;
  end

  // read the head's header
  logic       head_clk;
  logic [1:0] head_op;

  clock_gate head_gate (
    .clk         (clk),
    .enable      (sb_head_read),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    sb_head_tag <= tag_array[read_pointer[4:0]];
    head_op <= op_array[read_pointer[4:0]];
    sb_head_be <= be_array[read_pointer[4:0]];
  end

  assign sb_head_op = {2'b00, head_op};

  // Each pair of macros holds one 16-byte slot position of a 32-byte half,
  // so the two slots of a cycle never meet on one macro.
  for (genvar p = 0; p < 2; p++) begin : g_pair
    logic         from_second;
    logic         pair_write;
    logic         pair_half;
    logic [127:0] pair_data;

    assign from_second = data_slot[1] & (wslot_index[1][0] == 1'(p));
    assign pair_write = from_second | (data_slot[0] & (wslot_index[0][0] == 1'(p)));
    assign pair_half = from_second ? wslot_index[1][1] : wslot_index[0][1];
    assign pair_data = from_second ? wslot_data[1] : wslot_data[0];

    for (genvar m = 0; m < 2; m++) begin : g_macro
      regfile_64x64 data_file (
        .clk           (clk),
        .write_enable  (pair_write),
        .write_address ({complete_pointer[4:0], pair_half}),
        .write_data    (pair_data[64*m +: 64]),
        .read_enable   (sb_data_read),
        .read_address  ({read_entry, sb_data_half}),
        .read_data     (sb_data[128*p + 64*m +: 64])
      );
    end
  end

  // Free entries a cycle after they are popped
  // The pop follows evict_ready, a late input, so it is registered first.
  // An entry is reused only after its credit has crossed the link and back.
  logic pop_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_seen <= 1'b0;
      free_pointer <= '0;
    end else begin
      pop_seen <= sb_pop;
      if (pop_seen) begin
        free_pointer <= free_pointer + 6'd1;
      end
    end
  end

  // check credit use and head reads
  always @(posedge clk) begin
    if (rst_n) begin
      assert (6'(header_pointer - free_pointer) <= 6'd32);
      assert (!(sb_head_read && !sb_ready));
    end
  end

endmodule
