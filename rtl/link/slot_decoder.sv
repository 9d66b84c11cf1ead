// Slot decoder
module slot_decoder (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  word_valid,
  input  logic                  word_ends,
  input  logic                  word_start,
  input  logic [15:0]           word_header,
  input  logic [15:0]           flit_header,
  input  logic [127:0]          slot_a,
  input  logic                  slot_a_valid,
  input  logic [1:0]            slot_a_index,
  input  logic [127:0]          slot_b,
  input  logic                  slot_b_valid,
  input  logic [1:0]            slot_b_index,
  input  logic                  slot_b_here,

  input  logic                  live_flit,
  input  logic                  live_start,
  input  logic                  commit,
  input  logic                  rollback,

  input  logic [1:0]            lookup_hit,
  input  logic [1:0][1:0]       lookup_way,
  input  logic [1:0]            lookup_dirty,
  input  logic [1:0]            lookup_present,
  input  logic [1:0][3:0]       lookup_line,

  output logic                  malformed,
  output logic [1:0]            push,
  output logic [1:0][67:0]      push_message,
  output logic                  push_next_flit,

  output logic [1:0]            wslot_valid,
  output logic [1:0]            wslot_header,
  output logic [1:0][1:0]       wslot_index,
  output logic [1:0][127:0]     wslot_data,
  output logic [1:0]            wslot_next_flit,

  output logic [1:0]            hold_valid,
  output logic [1:0][3:0]       hold_line,
  output logic [1:0][5:0]       hold_sector,
  output logic [1:0]            hold_next_flit,

  output logic [3:0]            control_kind,
  output logic [9:0]            control_seq,
  output logic [7:0]            control_rsp,
  output logic [7:0]            control_data
);

  localparam logic [1:0] FLIT_PROTOCOL = 2'd1;
  localparam logic [1:0] SLOT_HEADER = 2'd1;
  localparam logic [1:0] SLOT_DATA = 2'd2;
  localparam logic [1:0] SLOT_RESERVED = 2'd3;
  localparam logic [3:0] OPCODE_STORE = 4'd1;
  localparam logic [3:0] OPCODE_PARTIAL = 4'd2;
  localparam logic [3:0] OPCODE_POISONED = 4'd3;
  localparam logic [3:0] OPCODE_READ = 4'd4;

  typedef struct packed {
    logic       bad;
    logic       header;
    logic       data;
    logic       message;
    logic [1:0] index;
    logic [2:0] remaining;
  } slot_result_t;

  // Find a slot that breaks the write framing
  function automatic logic slot_bad(logic [1:0] kind, logic [2:0] remaining);
    return (kind == SLOT_HEADER && remaining != 3'd0)
        || (kind == SLOT_DATA && remaining == 3'd0)
        || kind == SLOT_RESERVED;
  endfunction

  // Decode one slot against the data slots still owed to a write
  function automatic slot_result_t decode_slot(logic given, logic [1:0] kind, logic [3:0] opcode,
                                               logic [2:0] remaining);
    slot_result_t result;
    logic         write;
    write = opcode == OPCODE_STORE || opcode == OPCODE_PARTIAL || opcode == OPCODE_POISONED;
    result = '0;
    result.remaining = remaining;
    result.index = 2'(3'd4 - remaining);
    result.bad = given && slot_bad(kind, remaining);
    if (given) begin
      case (kind)
        SLOT_HEADER: begin
          result.header = remaining == 3'd0 && write;
          result.message = remaining == 3'd0 && !write;
          if (remaining == 3'd0 && write) begin
            result.remaining = 3'd4;
          end
        end
        SLOT_DATA: begin
          result.data = remaining != 3'd0;
          if (remaining != 3'd0) begin
            result.remaining = remaining - 3'd1;
          end
        end
        default: begin
        end
      endcase
    end
    return result;
  endfunction

  logic [2:0]   remaining;
  logic [2:0]   committed;
  logic [2:0]   after_flit;
  logic         malformed_flit;
  logic [15:0]  header_b;
  logic [1:0]   kind_a;
  logic [1:0]   kind_b;
  logic         given_a;
  logic         given_b;
  logic         given_b_old;
  logic         next_flit;
  slot_result_t result_a;
  slot_result_t result_b;
  logic         write_a;
  logic         write_b;
  logic [1:0]   read_dirty;

  // Find the kinds from the flit headers
  // Slot A never belongs to a flit that starts in the word.
  assign header_b = slot_b_here ? word_header : flit_header;
  assign kind_a = flit_header[2 + 2 * slot_a_index +: 2];
  assign kind_b = header_b[2 + 2 * slot_b_index +: 2];
  assign next_flit = slot_b_here & word_ends;

  assign given_a = word_valid & slot_a_valid & live_flit & (flit_header[1:0] == FLIT_PROTOCOL);
  assign given_b = word_valid & slot_b_valid & (slot_b_here ? live_start : live_flit)
                 & (header_b[1:0] == FLIT_PROTOCOL);

  // Decode in link order
  assign result_a = decode_slot(given_a, kind_a, slot_a[3:0], remaining);
  assign result_b = decode_slot(given_b, kind_b, slot_b[3:0], result_a.remaining);
  assign after_flit = slot_b_here ? result_a.remaining : result_b.remaining;

  // Collect format errors of the flit in progress
  // The check of slot B uses live_flit alone, so the verdict does not wait
  // for the next flit's gating.
  assign given_b_old = word_valid & slot_b_valid & ~slot_b_here & live_flit
                     & (flit_header[1:0] == FLIT_PROTOCOL);
  assign malformed = malformed_flit | result_a.bad | (given_b_old & slot_bad(kind_b, result_a.remaining));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      malformed_flit <= 1'b0;
    end else if (word_valid && word_start) begin
      malformed_flit <= slot_b_here & result_b.bad;
    end else if (word_valid) begin
      malformed_flit <= malformed;
    end
  end

  // Keep the write progress at the last good verdict
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= '0;
      committed <= '0;
    end else begin
      if (rollback) begin
        remaining <= committed;
      end else begin
        remaining <= result_b.remaining;
      end
      if (commit) begin
        committed <= after_flit;
      end
    end
  end

  // Give write slots, older first
  logic wslot_clk;

  assign write_a = result_a.header | result_a.data;
  assign write_b = result_b.header | result_b.data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wslot_valid <= '0;
    end else begin
      wslot_valid <= {write_a & write_b, write_a | write_b};
    end
  end

  clock_gate u_wslot_gate (
    .clk         (clk),
    .enable      (write_a | write_b),
    .test_enable (scan_en),
    .gated_clk   (wslot_clk)
  );

  always_ff @(posedge wslot_clk) begin
    wslot_header[0] <= write_a ? result_a.header : result_b.header;
    wslot_index[0] <= write_a ? result_a.index : result_b.index;
    wslot_data[0] <= write_a ? slot_a : slot_b;
    wslot_next_flit[0] <= ~write_a & next_flit;
    wslot_header[1] <= result_b.header;
    wslot_index[1] <= result_b.index;
    wslot_data[1] <= slot_b;
    wslot_next_flit[1] <= next_flit;
  end

  // Pass reads and other messages with their lookup
  assign push = {result_b.message, result_a.message};
  assign push_next_flit = next_flit;
  assign push_message[0] = {lookup_present[0], lookup_dirty[0], lookup_way[0], lookup_hit[0],
                            slot_a[3:0], slot_a[61:4], slot_a[3:0] != OPCODE_READ};
  assign push_message[1] = {lookup_present[1], lookup_dirty[1], lookup_way[1], lookup_hit[1],
                            slot_b[3:0], slot_b[61:4], slot_b[3:0] != OPCODE_READ};

  // Hold the line of a dirty read
  assign read_dirty[0] = result_a.message & (slot_a[3:0] == OPCODE_READ) & lookup_dirty[0];
  assign read_dirty[1] = result_b.message & (slot_b[3:0] == OPCODE_READ) & lookup_dirty[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= '0;
    end else begin
      hold_valid <= read_dirty;
    end
  end

  always_ff @(posedge clk) begin
    hold_line <= lookup_line;
    hold_sector[0] <= slot_a[21:16];
    hold_sector[1] <= slot_b[21:16];
    hold_next_flit <= {next_flit, 1'b0};
  end

  // Capture slot 0 for a control flit
  always_ff @(posedge clk) begin
    if (word_valid && slot_a_valid && slot_a_index == 2'd0) begin
      {control_data, control_rsp, control_seq, control_kind} <= slot_a[29:0];
    end else if (word_valid && slot_b_valid && slot_b_index == 2'd0) begin
      {control_data, control_rsp, control_seq, control_kind} <= slot_b[29:0];
    end
  end

endmodule
