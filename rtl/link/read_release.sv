// Read release queue
module read_release (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [1:0]       push,
  input  logic [1:0][67:0] push_message,
  input  logic             push_next_flit,
  input  logic             commit,
  input  logic             rollback,

  output logic             rmsg_valid,
  output logic [127:0]     rmsg_data
);

  // One entry for each request credit held by the remote
  localparam int INDEX_BITS = 4;
  localparam int DEPTH = 1 << INDEX_BITS;

  // Pointers carry one extra bit so that a full queue differs from an empty one.
  logic [INDEX_BITS:0] head;
  logic [INDEX_BITS:0] verified;
  logic [INDEX_BITS:0] tail;
  logic [INDEX_BITS:0] tail_second;
  logic [67:0]         entries [DEPTH];
  logic [67:0]         message;
  logic                second_in_flit;

  // Release verified reads, and those of a flit that passes now
  assign rmsg_valid = (head != verified) | ((head != tail) & commit);

  // Select the head entry with an AND-OR of decoded pointers, which
  // synthesizes to fewer cells than an indexed multiplexer.
  always_comb begin
    message = '0;
    for (int index = 0; index < DEPTH; index++) begin
      message = message | (entries[index] & {68{head[INDEX_BITS-1:0] == INDEX_BITS'(index)}});
    end
  end

  assign rmsg_data = {57'd0, message[67:1], 3'b001, message[0]};

  // Move the pointers
  // A good verdict covers every push of this cycle but one for the next flit.
  assign tail_second = tail + (INDEX_BITS + 1)'(push[0]);
  assign second_in_flit = push[1] & ~push_next_flit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      verified <= '0;
      tail <= '0;
    end else begin
      head <= head + (INDEX_BITS + 1)'(rmsg_valid);
      if (rollback) begin
        tail <= verified;
      end else begin
        tail <= tail_second + (INDEX_BITS + 1)'(push[1]);
      end
      if (commit) begin
        verified <= tail_second + (INDEX_BITS + 1)'(second_in_flit);
      end
    end
  end

  // Store the messages
  // The second push always lands at the index after the first, so each half
  // of the queue (even and odd indexes) takes its message from one multiplexer.
  logic [1:0][67:0] bank_message;

  assign bank_message[0] = (push[0] & ~tail[0]) ? push_message[0] : push_message[1];
  assign bank_message[1] = (push[0] & tail[0]) ? push_message[0] : push_message[1];

  // Open the two entries at the tail while they are free, whether or not
  // they take a push, because the pushes come from the slot decode late in
  // the cycle and a gate's enable is due a quarter cycle earlier. An entry
  // opened without a push takes a message that no pointer covers. The room
  // leaves out a release in the same cycle, since a request credit returns
  // only after its entry is released.
  logic [INDEX_BITS:0] used;
  logic                room_first;
  logic                room_second;

  assign used = tail - head;
  assign room_first = used < (INDEX_BITS + 1)'(DEPTH);
  assign room_second = used < (INDEX_BITS + 1)'(DEPTH - 1);

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic        open;
    logic        entry_clk;
    logic [67:0] stored;

    assign open = (room_first & (tail[INDEX_BITS-1:0] == INDEX_BITS'(index)))
                | (room_second & (INDEX_BITS'(tail[INDEX_BITS-1:0] + 1'b1) == INDEX_BITS'(index)));

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (open),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= bank_message[index % 2];
    end

    assign entries[index] = stored;
  end

  // Check the credit bound
  always_ff @(posedge clk) begin
    if (rst_n && !rollback) begin
      assert (tail_second + (INDEX_BITS + 1)'(push[1]) - head - (INDEX_BITS + 1)'(rmsg_valid)
              <= (INDEX_BITS + 1)'(DEPTH));
      assert (!(push[0] && !room_first));
      assert (!(push[0] && push[1] && !room_second));
      assert (!(!push[0] && push[1] && !room_first));
    end
  end

endmodule
