// Request queue
module request_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write,
  input  logic        push,
  input  logic [67:0] push_message,
  input  logic        pop,
  output logic        head_valid,
  output logic [67:0] head_message
);

  // Pointers count modulo 32 so that a full queue differs from an empty one.
  logic [4:0] write_pointer;
  logic [4:0] read_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 5'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 5'd1;
      end
    end
  end

  assign head_valid = write_pointer != read_pointer;

  // store messages
  // Every offered message is written into the free entry at the write pointer,
  // and push alone moves the pointer. The entry enables then stay off the
  // arbiter's choice, which waits for the FILL request's missing mask.
  logic [67:0] entry_array [16];

  for (genvar e = 0; e < 16; e++) begin : g_entry
    logic        entry_write;
    logic        entry_clk;
    logic [67:0] message;

    assign entry_write = write & (write_pointer[3:0] == 4'(e));

    clock_gate entry_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      message <= push_message;
    end

    assign entry_array[e] = message;
  end

  assign head_message = entry_array[read_pointer[3:0]];

  // check credit use
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && !pop && (write_pointer == {~read_pointer[4], read_pointer[3:0]})));
      assert (!(pop && !head_valid));
      assert (!(push && !write));
    end
  end

endmodule
