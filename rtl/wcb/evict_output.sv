// Eviction output
module evict_output (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   read_grant,
  input  logic [39:0]            read_page,
  input  logic [6:0]             read_beat,
  input  logic [11:0]            read_tag,

  input  logic                   flush_grant,
  input  logic                   wbeat_grant,
  input  logic [39:0]            fw_page,
  input  logic [5:0]             fw_sector,
  input  logic                   fw_half,
  input  logic [31:0]            wbeat_strb,
  input  logic [11:0]            wbeat_tag,
  input  logic                   wbeat_poison,

  input  logic                   stream_grant,
  input  logic [39:0]            victim_page,
  input  logic [6:0]             stream_beat,

  input  logic [2:0]             evict_bank,
  output logic [3:0][7:0]        read_select,
  input  logic [255:0]           bank_read_data,
  input  logic [255:0]           sb_data,

  output logic                   evict_room,
  output logic                   fw_accepted,
  output logic                   write_done,
  output logic                   line_done,

  output logic                   evict_valid,
  input  logic                   evict_ready,
  output logic [1:0]             evict_kind,
  output logic [39:0]            evict_page,
  output logic [6:0]             evict_beat,
  output logic [255:0]           evict_data,
  output logic [31:0]            evict_strb,
  output logic [11:0]            evict_tag,
  output logic                   evict_poison,
  output logic                   evict_last
);

  localparam logic [1:0] KIND_LINE = 2'd0;
  localparam logic [1:0] KIND_READ = 2'd1;
  localparam logic [1:0] KIND_WRITE = 2'd2;
  localparam logic [1:0] KIND_FLUSH = 2'd3;

  typedef struct packed {
    logic [1:0]   kind;
    logic [39:0]  page;
    logic [6:0]   beat;
    logic [31:0]  strb;
    logic [11:0]  tag;
    logic         poison;
    logic         last;
  } beat_t;

  // Take a granted beat's fields now; its data comes from the bank or the
  // store buffer in the next cycle.
  logic  grant;
  beat_t granted;
  logic  pending;
  beat_t pending_beat;
  logic  pending_from_sb;
  logic  pending_clk;

  assign grant = read_grant | flush_grant | wbeat_grant | stream_grant;

  always_comb begin
    granted = '0;
    granted.strb = '1;
    if (read_grant) begin
      granted.kind = KIND_READ;
      granted.page = read_page;
      granted.beat = read_beat;
      granted.tag = read_tag;
      granted.last = read_beat[0];
    end else if (flush_grant || wbeat_grant) begin
      granted.kind = flush_grant ? KIND_FLUSH : KIND_WRITE;
      granted.page = fw_page;
      granted.beat = {fw_sector, fw_half};
      granted.last = fw_half;
      if (wbeat_grant) begin
        granted.strb = wbeat_strb;
        granted.tag = wbeat_tag;
        granted.poison = wbeat_poison;
      end
    end else begin
      granted.kind = KIND_LINE;
      granted.page = victim_page;
      granted.beat = stream_beat;
      granted.last = &stream_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= grant;
    end
  end

  clock_gate pending_gate (
    .clk         (clk),
    .enable      (grant),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  // Keep one copy of the bank select for each quarter of the read data
  // Each copy's bits drive 64 data bits across the bank rows rather than 256,
  // and the flow keeps registers on kept nets apart.
  (* keep *) logic [3:0][7:0] select_copies;

  always_ff @(posedge pending_clk) begin
    pending_beat <= granted;
    pending_from_sb <= wbeat_grant;
    for (int quarter = 0; quarter < 4; quarter++) begin
      select_copies[quarter] <= 8'(1) << evict_bank;
    end
  end

  assign read_select = select_copies;

  // output register and a queue of two behind it
  logic              push;
  logic              pop;
  logic [255:0]      pending_data;
  logic [1:0]        queue_count;
  logic [1:0]        total;
  logic              load_out;
  logic              load_first;
  logic              load_second;
  beat_t [1:0]       queue_beat;
  logic [1:0][255:0] queue_data;
  beat_t             out_beat;
  logic              out_clk;
  logic              first_clk;
  logic              second_clk;

  assign push = pending;
  assign pending_data = pending_from_sb ? sb_data : bank_read_data;
  assign pop = evict_valid & evict_ready;

  // Items move up into the first free place: output, first, second.
  // The clock tree reaches these gates well ahead of the clock mean that the
  // budget of evict_ready counts from, so each enable is worked out for both
  // values of evict_ready and kept as a net of its own, leaving the input
  // only the choice. The output register is free whenever evict_ready is high.
  (* keep *) logic load_out_if_ready;
  (* keep *) logic load_out_if_waiting;
  (* keep *) logic load_first_if_ready;
  (* keep *) logic load_first_if_waiting;
  (* keep *) logic load_second_if_ready;
  (* keep *) logic load_second_if_waiting;

  assign load_out_if_ready = push | (queue_count != '0);
  assign load_out_if_waiting = ~evict_valid & load_out_if_ready;
  assign load_first_if_ready = (queue_count == 2'd2) | (push & (queue_count == 2'd1));
  assign load_first_if_waiting = evict_valid ? push & (queue_count == 2'd0) : load_first_if_ready;
  assign load_second_if_ready = push & (queue_count == 2'd2);
  assign load_second_if_waiting = evict_valid ? push & (queue_count == 2'd1) : load_second_if_ready;

  // Choose them by evict_ready
  assign load_out = evict_ready ? load_out_if_ready : load_out_if_waiting;
  assign load_first = evict_ready ? load_first_if_ready : load_first_if_waiting;
  assign load_second = evict_ready ? load_second_if_ready : load_second_if_waiting;

  // Grant only while the three places have room for every beat in flight.
  assign evict_room = 2'(evict_valid) + queue_count + 2'(pending) != 2'd3;
  assign total = 2'(evict_valid) + queue_count + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_valid <= 1'b0;
      queue_count <= '0;
    end else begin
      evict_valid <= total != '0;
      queue_count <= total - 2'(total != '0);
    end
  end

  clock_gate out_gate (
    .clk         (clk),
    .enable      (load_out),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  clock_gate first_gate (
    .clk         (clk),
    .enable      (load_first),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  clock_gate second_gate (
    .clk         (clk),
    .enable      (load_second),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge out_clk) begin
    if (queue_count != '0) begin
      out_beat <= queue_beat[0];
      evict_data <= queue_data[0];
    end else begin
      out_beat <= pending_beat;
      evict_data <= pending_data;
    end
  end

  // The first place loads from the second only when both are full, so its
  // input is chosen by the count alone and evict_ready drives the gate only.
  always_ff @(posedge first_clk) begin
    if (queue_count == 2'd2) begin
      queue_beat[0] <= queue_beat[1];
      queue_data[0] <= queue_data[1];
    end else begin
      queue_beat[0] <= pending_beat;
      queue_data[0] <= pending_data;
    end
  end

  always_ff @(posedge second_clk) begin
    queue_beat[1] <= pending_beat;
    queue_data[1] <= pending_data;
  end

  assign evict_kind = out_beat.kind;
  assign evict_page = out_beat.page;
  assign evict_beat = out_beat.beat;
  assign evict_strb = out_beat.strb;
  assign evict_tag = out_beat.tag;
  assign evict_poison = out_beat.poison;
  assign evict_last = out_beat.last;

  // report accepted beats
  // Each report is worked out from the output register alone and kept as a
  // net, so that evict_ready meets one gate on its way to the credit counts.
  (* keep *) logic out_write;
  (* keep *) logic out_write_last;
  (* keep *) logic out_line_last;

  assign out_write = evict_valid & ((out_beat.kind == KIND_FLUSH) | (out_beat.kind == KIND_WRITE));
  assign out_write_last = evict_valid & (out_beat.kind == KIND_WRITE) & out_beat.last;
  assign out_line_last = evict_valid & (out_beat.kind == KIND_LINE) & out_beat.last;

  assign fw_accepted = evict_ready & out_write;
  assign write_done = evict_ready & out_write_last;
  assign line_done = evict_ready & out_line_last;

endmodule
