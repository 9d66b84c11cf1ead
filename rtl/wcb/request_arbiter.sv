// Request stream arbiter
module request_arbiter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  output logic         req_valid,
  input  logic         req_ready,
  output logic [127:0] req_data,

  input  logic         fillreq_valid,
  output logic         fillreq_ready,
  output logic         fill_accepted,
  input  logic [127:0] fillreq_data,

  input  logic         rmsg_valid,
  input  logic [127:0] rmsg_data,

  input  logic         wthdr_valid,
  output logic         wthdr_ready,
  input  logic [127:0] wthdr_data,

  input  logic         east_reset_done,
  output logic         east_open,

  output logic         link_req_credit,

  output logic         fetch_valid,
  output logic [3:0]   fetch_line,
  output logic [5:0]   fetch_sector,
  output logic [11:0]  fetch_tag,
  output logic [39:0]  fetch_page,
  input  logic         fetch_done
);

  localparam logic [3:0] KIND_READ = 4'd2;
  localparam logic [3:0] KIND_RESET = 4'd15;

  // track the reset exchange
  logic reset_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_pending <= 1'b1;
      east_open <= 1'b0;
    end else begin
      if (req_valid && req_ready) begin
        reset_pending <= 1'b0;
      end
      // Count RESET_DONE only after the RESET message was accepted, so that one
      // still owed for a RESET sent before the last core reset is ignored.
      if (east_reset_done && !reset_pending && !req_valid) begin
        east_open <= 1'b1;
      end
    end
  end

  // queue reads behind busy sources
  logic        queue_push;
  logic        queue_pop;
  logic        queue_valid;
  logic [67:0] queue_message;

  request_queue queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write        (rmsg_valid),
    .push         (queue_push),
    .push_message ({rmsg_data[70:4], rmsg_data[0]}),
    .pop          (queue_pop),
    .head_valid   (queue_valid),
    .head_message (queue_message)
  );

  // choose the next message
  // FILL, WRITE and POISON messages go ahead of READ and OTHER messages,
  // except for the four READ or OTHER messages loaded after one of them
  // passed a waiting read. Four is one more than the reads that can wait
  // ahead of a read of the same flit, so no read meets two of them.
  logic       load;
  logic       read_offered;
  logic       reads_first;
  logic [2:0] reads_owed;
  logic       pick_reset;
  logic       pick_fill;
  logic       pick_queue;
  logic       pick_bypass;
  logic       pick_write;
  logic       pick_any;

  assign load = ~req_valid | req_ready;
  assign read_offered = queue_valid | rmsg_valid;
  assign reads_first = reads_owed != '0;
  assign pick_reset = reset_pending & ~req_valid;
  assign pick_fill = east_open & fillreq_valid & ~(reads_first & read_offered);
  assign pick_write = east_open & ~fillreq_valid & wthdr_valid & ~(reads_first & read_offered);
  assign pick_queue = east_open & queue_valid & ~pick_fill & ~pick_write;
  assign pick_bypass = east_open & ~queue_valid & rmsg_valid & ~pick_fill & ~pick_write;
  assign pick_any = pick_reset | pick_fill | pick_queue | pick_bypass | pick_write;

  // count the reads owed a turn
  // Both counts are worked out ahead of req_ready, which then only chooses.
  (* keep *) logic [2:0] owed_if_loaded;
  (* keep *) logic [2:0] owed_if_waiting;

  always_comb begin
    if ((pick_fill || pick_write) && read_offered) begin
      owed_if_loaded = 3'd4;
    end else if ((pick_queue || pick_bypass) && reads_first) begin
      owed_if_loaded = reads_owed - 3'd1;
    end else begin
      owed_if_loaded = reads_owed;
    end
    owed_if_waiting = req_valid ? reads_owed : owed_if_loaded;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads_owed <= '0;
    end else begin
      reads_owed <= req_ready ? owed_if_loaded : owed_if_waiting;
    end
  end

  assign fillreq_ready = load & pick_fill;
  assign wthdr_ready = load & pick_write;
  assign queue_pop = load & pick_queue;
  assign queue_push = rmsg_valid & ~(load & pick_bypass);

  // merge the sources
  logic [115:0] next_data;

  assign next_data = ({116{pick_reset}} & {112'd0, KIND_RESET})
                   | ({116{pick_fill}} & fillreq_data[115:0])
                   | ({116{pick_queue}} & {45'd0, queue_message[67:1], 3'b001, queue_message[0]})
                   | ({116{pick_bypass}} & {45'd0, rmsg_data[70:0]})
                   | ({116{pick_write}} & {45'd0, wthdr_data[70:0]});

  // load the output register
  // Gate the clock rather than hold the data, so that req_ready, which arrives
  // late from the east edge, drives one enable instead of 116 multiplexers.
  logic data_clk;

  clock_gate data_gate (
    .clk         (clk),
    .enable      (load & pick_any),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    req_data[115:0] <= next_data;
  end

  assign req_data[127:116] = '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else if (load) begin
      req_valid <= pick_any;
    end
  end

  // report a FILL accepted east
  // The line must not stream before then, because a FILL held here behind a
  // low req_ready would reach the east side after the line's beats.
  logic holding_fill;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holding_fill <= 1'b0;
      fill_accepted <= 1'b0;
    end else begin
      if (load) begin
        holding_fill <= pick_fill;
      end
      fill_accepted <= req_valid & req_ready & holding_fill;
    end
  end

  // return request credits
  // A dirty READ's credit waits for its fetch, so that the remote's credits
  // also bound the hold table. A credit that meets another in one cycle
  // waits in the owed count.
  logic       accept_dirty_read;
  logic       dirty_read_kind;
  logic       credits_owed_any;
  logic [4:0] credits_owed;

  // Keep both counts and the request kind as nets of their own
  // Synthesis otherwise folds req_ready into the count's adder, and the top
  // of 830a0ae then reached credits_owed through eleven gates from the port.
  (* keep *) logic       request_kind;
  (* keep *) logic       credit_if_held;
  (* keep *) logic [4:0] owed_if_accepted;
  (* keep *) logic [4:0] owed_if_held;

  assign dirty_read_kind = req_valid & (req_data[3:0] == KIND_READ) & req_data[69];
  assign request_kind = req_valid & (req_data[3:1] == 3'b001) & ~dirty_read_kind;
  assign accept_dirty_read = req_ready & dirty_read_kind;

  assign credits_owed_any = credits_owed != '0;
  assign credit_if_held = fetch_done | credits_owed_any;

  // Work out the count for either value of req_ready, which arrives late from
  // the east edge and then only chooses between the two.
  always_comb begin
    if (request_kind && fetch_done) begin
      owed_if_accepted = credits_owed + 5'd1;
    end else if (!request_kind && !fetch_done && credits_owed != '0) begin
      owed_if_accepted = credits_owed - 5'd1;
    end else begin
      owed_if_accepted = credits_owed;
    end

    if (!fetch_done && credits_owed != '0) begin
      owed_if_held = credits_owed - 5'd1;
    end else begin
      owed_if_held = credits_owed;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_req_credit <= 1'b0;
      credits_owed <= '0;
      fetch_valid <= 1'b0;
    end else begin
      link_req_credit <= (req_ready & request_kind) | credit_if_held;
      credits_owed <= req_ready ? owed_if_accepted : owed_if_held;
      fetch_valid <= accept_dirty_read;
    end
  end

  // pass dirty reads to the fetch
  logic fetch_clk;

  clock_gate fetch_gate (
    .clk         (clk),
    .enable      (accept_dirty_read),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_line <= {req_data[23:22], req_data[68:67]};
    fetch_sector <= req_data[21:16];
    fetch_tag <= req_data[15:4];
    fetch_page <= req_data[61:22];
  end

  // check message formats
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(rmsg_valid && (rmsg_data[127:71] != '0 || rmsg_data[3:1] != 3'b001)));
      assert (!(fillreq_valid && fillreq_data[127:116] != '0));
      assert (!(wthdr_valid && wthdr_data[127:71] != '0));
      assert (credits_owed <= 5'd16);
      assert (reads_owed <= 3'd4);
    end
  end

endmodule
