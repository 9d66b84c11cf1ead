// Link control
module link_control #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             link_up,
  input  logic [LANES-1:0] lane_lock,
  input  logic [LANES-1:0] lane_rx_reset,
  input  logic             align_error,

  input  logic             word_valid,
  input  logic             word_ends,
  input  logic             word_start,
  input  logic             word_restart,
  input  logic [1:0]       flit_type,
  input  logic             crc_good,
  input  logic             malformed,
  input  logic [3:0]       control_kind,
  input  logic [9:0]       control_seq,
  input  logic [7:0]       control_rsp,
  input  logic [7:0]       control_data,

  output logic             live_flit,
  output logic             live_start,
  output logic             commit,
  output logic             rollback,
  output logic             verdict_valid,
  output logic             verdict_good,

  output logic             link_active,
  output logic             link_err_valid,
  output logic [2:0]       link_err_kind,
  output logic [9:0]       link_err_seq,
  output logic             link_rx_retry_valid,
  output logic [9:0]       link_rx_retry_seq,
  output logic             link_rx_ack_valid,
  output logic [9:0]       link_rx_ack_seq,
  output logic             link_rx_credit_valid,
  output logic [7:0]       link_rx_credit_rsp,
  output logic [7:0]       link_rx_credit_data,

  output logic [15:0]      stat_crc_errors,
  output logic [15:0]      stat_link_errors,
  output logic             stat_discarding
);

  typedef enum logic [1:0] {
    DOWN    = 2'b00,
    NORMAL  = 2'b01,
    DISCARD = 2'b11
  } link_state_t;

  localparam logic [1:0] FLIT_PROTOCOL = 2'd1;
  localparam logic [1:0] FLIT_CONTROL = 2'd2;
  localparam logic [1:0] FLIT_RESERVED = 2'd3;
  localparam logic [3:0] CONTROL_RETRY_REQ = 4'd1;
  localparam logic [3:0] CONTROL_RETRY_ACK = 4'd2;
  localparam logic [3:0] CONTROL_ACK = 4'd3;
  localparam logic [3:0] CONTROL_CREDIT = 4'd4;

  link_state_t      state;
  link_state_t      state_next;
  logic             link_up_sample;
  logic             link_up_previous;
  logic [LANES-1:0] lock_previous;
  logic [LANES-1:0] reset_previous;
  logic             open_flit;
  logic [9:0]       expected_seq;
  logic [6:1]       pending;
  logic [6:1]       events;
  logic [6:1]       report;

  logic             link_rise;
  logic             lock_lost;
  logic             lane_reset;
  logic             lane_error;
  logic             checked;
  logic             control_good;
  logic             retry_ack;
  logic             seq_match;
  logic             ack_mismatch;
  logic             crc_error;
  logic             format_error;
  logic             flit_ends;

  // Sample the link-up input and lane status changes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_previous <= '0;
      reset_previous <= '0;
      link_up_sample <= 1'b1;
      link_up_previous <= 1'b1;
    end else begin
      lock_previous <= lane_lock;
      reset_previous <= lane_rx_reset;
      link_up_sample <= link_up;
      link_up_previous <= link_up_sample;
    end
  end

  // Classify the events of this cycle
  // The link_up samples start high, so only a rise seen after reset brings
  // the link up.
  assign link_rise = link_up_sample & ~link_up_previous;
  assign lock_lost = |(lock_previous & ~lane_lock);
  assign lane_reset = |(~reset_previous & lane_rx_reset);
  assign lane_error = link_active & (lock_lost | lane_reset | align_error);

  assign flit_ends = word_valid & word_ends;
  assign checked = flit_ends & open_flit;
  assign crc_error = checked & ~crc_good;
  assign control_good = checked & crc_good & (flit_type == FLIT_CONTROL);
  assign retry_ack = control_good & (control_kind == CONTROL_RETRY_ACK);
  assign seq_match = control_seq == expected_seq;
  assign ack_mismatch = retry_ack & ~seq_match;
  assign format_error = checked & crc_good & live_flit & (malformed | flit_type == FLIT_RESERVED);

  // Judge the flit in progress
  // A lane error or a new framing ends a live flit at once with a bad verdict.
  assign commit = live_flit & flit_ends & crc_good & ~format_error & ~ack_mismatch & ~lane_error;
  assign rollback = live_flit & (flit_ends | lane_error | word_restart) & ~commit;

  // Move the link state
  always_comb begin
    state_next = state;
    case (state)
      DOWN: begin
        if (link_rise) begin
          state_next = NORMAL;
        end
      end
      NORMAL: begin
        if (lane_error || crc_error || format_error || ack_mismatch) begin
          state_next = DISCARD;
        end
      end
      default: begin
        if (retry_ack && seq_match && !lane_error) begin
          state_next = NORMAL;
        end
      end
    endcase
  end

  assign live_start = state_next == NORMAL;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= DOWN;
      live_flit <= 1'b0;
      open_flit <= 1'b0;
      verdict_valid <= 1'b0;
      verdict_good <= 1'b0;
    end else begin
      state <= state_next;
      verdict_valid <= commit | rollback;
      verdict_good <= commit;
      if (word_valid && word_start) begin
        live_flit <= live_start;
        open_flit <= state_next != DOWN;
      end else if (flit_ends || word_restart) begin
        live_flit <= 1'b0;
        open_flit <= 1'b0;
      end else if (!live_start) begin
        live_flit <= 1'b0;
      end
    end
  end

  assign link_active = state[0];
  assign stat_discarding = state[1];

  // Count accepted protocol flits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected_seq <= '0;
    end else if (state == DOWN) begin
      expected_seq <= '0;
    end else if (commit && flit_type == FLIT_PROTOCOL) begin
      expected_seq <= expected_seq + 10'd1;
    end
  end

  // Report errors one a cycle, lowest kind first
  assign events = {ack_mismatch, format_error, link_active & align_error,
                   link_active & lane_reset, link_active & lock_lost, crc_error};
  assign report = pending & ~(pending - 6'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      link_err_valid <= 1'b0;
    end else begin
      pending <= (pending & ~report) | events;
      link_err_valid <= |pending;
    end
  end

  always_ff @(posedge clk) begin
    if (|pending) begin
      link_err_seq <= expected_seq;
      link_err_kind <= '0;
      for (int kind = 1; kind <= 6; kind++) begin
        if (report[kind]) begin
          link_err_kind <= 3'(kind);
        end
      end
    end
  end

  // Pass received control north
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_rx_retry_valid <= 1'b0;
      link_rx_ack_valid <= 1'b0;
      link_rx_credit_valid <= 1'b0;
    end else begin
      link_rx_retry_valid <= control_good & (control_kind == CONTROL_RETRY_REQ);
      link_rx_ack_valid <= control_good & (control_kind == CONTROL_ACK);
      link_rx_credit_valid <= control_good & (control_kind == CONTROL_CREDIT);
    end
  end

  // Hold the received fields
  // RETRY_REQ and ACK share one sequence register, because at most one control
  // flit is passed north in a cycle.
  always_ff @(posedge clk) begin
    if (control_good) begin
      link_rx_retry_seq <= control_seq;
      link_rx_credit_rsp <= control_rsp;
      link_rx_credit_data <= control_data;
    end
  end

  assign link_rx_ack_seq = link_rx_retry_seq;

  // Count errors, saturating
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_crc_errors <= '0;
      stat_link_errors <= '0;
    end else begin
      if (crc_error && !(&stat_crc_errors)) begin
        stat_crc_errors <= stat_crc_errors + 16'd1;
      end
      if (|pending && !(&stat_link_errors)) begin
        stat_link_errors <= stat_link_errors + 16'd1;
      end
    end
  end

endmodule
