// WCB bank arbiter
module bank_arbiter (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   east_open,
  input  logic                   lookup_borrow,
  input  logic                   evict_room,

  input  logic [7:0]             write_select,
  input  logic [7:0]             write_row,

  input  logic                   fill_write_valid,
  input  logic                   fill_write_enable,
  input  logic [7:0]             fill_bank_select,
  input  logic [7:0]             fill_row,
  output logic                   fill_grant,

  input  logic                   read_valid,
  input  logic [2:0]             read_bank,
  input  logic [7:0]             read_row,
  output logic                   read_grant,

  input  logic                   flush_valid,
  input  logic [2:0]             flush_bank,
  input  logic [7:0]             flush_row,
  output logic                   flush_grant,

  input  logic                   wbeat_valid,
  output logic                   wbeat_grant,

  input  logic                   stream_valid,
  input  logic [2:0]             stream_bank,
  input  logic [7:0]             stream_row,
  output logic                   stream_grant,

  output logic [7:0]             bank_enable,
  output logic [7:0]             bank_write,
  output logic [7:0]             bank_store,
  output logic [7:0][7:0]        bank_address,
  output logic [2:0]             evict_bank
);

  // Store writes at M3 and M4 always win, so the pipeline never stalls there.
  // A fill beat takes any other bank, unless a partial write holds the dirty
  // lookup that its write needs.
  logic [7:0] store_busy;
  logic       fill_request;
  logic [7:0] fill_busy;
  logic [7:0] busy;

  assign store_busy = write_select;
  assign bank_store = store_busy;

  assign fill_request = fill_write_valid & ~lookup_borrow;
  assign fill_grant = fill_request & ~|(store_busy & fill_bank_select);
  assign fill_busy = {8{fill_request}} & fill_bank_select & ~store_busy;

  // A bank that the fill beat asks for is busy whether the fill or a store
  // takes it, so the eviction reads need not wait for the fill grant.
  assign busy = store_busy | ({8{fill_request}} & fill_bank_select);

  // One read a cycle for evict_*, in turn
  // The kinds READ fetch, FLUSH or WRITE, and LINE take turns by the kind
  // read last, so each waits for at most one beat of each other kind. Only
  // the kind in front may take the cycle, so the turn is worked out from
  // registers alone, and a kind whose bank is busy keeps its place in front.
  typedef enum logic [1:0] {
    TURN_READ,
    TURN_WRITE,
    TURN_LINE
  } turn_t;

  turn_t last_turn;
  logic  slot;
  logic  write_valid;
  logic  front_read;
  logic  front_write;
  logic  front_line;

  assign slot = east_open & evict_room;
  assign write_valid = flush_valid | wbeat_valid;

  always_comb begin
    case (last_turn)
      TURN_READ: begin
        front_write = write_valid;
        front_line = ~write_valid & stream_valid;
        front_read = ~write_valid & ~stream_valid & read_valid;
      end
      TURN_WRITE: begin
        front_line = stream_valid;
        front_read = ~stream_valid & read_valid;
        front_write = ~stream_valid & ~read_valid & write_valid;
      end
      default: begin
        front_read = read_valid;
        front_write = ~read_valid & write_valid;
        front_line = ~read_valid & ~write_valid & stream_valid;
      end
    endcase
  end

  assign read_grant = slot & front_read & ~busy[read_bank];
  assign flush_grant = slot & front_write & flush_valid & ~busy[flush_bank];
  assign wbeat_grant = slot & front_write & wbeat_valid;
  assign stream_grant = slot & front_line & ~busy[stream_bank];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_turn <= TURN_LINE;
    end else if (read_grant) begin
      last_turn <= TURN_READ;
    end else if (flush_grant || wbeat_grant) begin
      last_turn <= TURN_WRITE;
    end else if (stream_grant) begin
      last_turn <= TURN_LINE;
    end
  end

  always_comb begin
    if (read_grant) begin
      evict_bank = read_bank;
    end else if (flush_grant) begin
      evict_bank = flush_bank;
    end else begin
      evict_bank = stream_bank;
    end
  end

  // Choose the eviction read of each bank from the request in front alone
  // The request in front is the one granted in its bank whenever the bank is
  // free, so the bank's enable and address need not wait for the grants
  // above. A bank that is not read takes any address.
  logic [2:0] evict_request_bank;
  logic       evict_request;
  logic [7:0] evict_request_row;

  always_comb begin
    if (front_read) begin
      evict_request = 1'b1;
      evict_request_bank = read_bank;
      evict_request_row = read_row;
    end else if (front_write) begin
      evict_request = flush_valid;
      evict_request_bank = flush_bank;
      evict_request_row = flush_row;
    end else begin
      evict_request = front_line;
      evict_request_bank = stream_bank;
      evict_request_row = stream_row;
    end
  end

  // drive the banks
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_write[bank] = store_busy[bank] | (fill_busy[bank] & fill_write_enable);
      bank_enable[bank] = bank_write[bank] | (slot & evict_request & ~busy[bank] & (evict_request_bank == 3'(bank)));
      if (store_busy[bank]) begin
        bank_address[bank] = write_row;
      end else if (fill_busy[bank]) begin
        bank_address[bank] = fill_row;
      end else begin
        bank_address[bank] = evict_request_row;
      end
    end
  end

  // check each bank's eviction read against the grants
  logic       evict_read;
  logic [7:0] evict_row;

  assign evict_read = read_grant | flush_grant | stream_grant;
  assign evict_row = read_grant ? read_row : flush_grant ? flush_row : stream_row;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int bank = 0; bank < 8; bank++) begin
        assert (bank_enable[bank] == (bank_write[bank] | (evict_read & (evict_bank == 3'(bank)))));
        assert (!(bank_enable[bank] && !bank_write[bank] && bank_address[bank] != evict_row));
      end
    end
  end

endmodule
