// Core register map
module core_registers (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  input  logic         access_valid,
  input  logic         access_write,
  input  logic [9:0]   access_address,
  input  logic [15:0]  access_write_data,
  output logic [31:0]  access_read_data,

  output logic         cfg_flush,
  output logic [15:0]  cfg_age_limit,
  output logic [15:0]  cfg_idle_interval,
  output logic [7:0]   cfg_prbs_en,

  input  logic         stat_flush_busy,
  input  logic [4:0]   stat_lines_valid,
  input  logic [31:0]  stat_evictions,
  input  logic [31:0]  stat_stores,
  input  logic [15:0]  stat_crc_errors,
  input  logic [15:0]  stat_link_errors,
  input  logic         stat_link_active,
  input  logic         stat_discarding,
  input  logic [7:0]   stat_lane_lock,
  input  logic [127:0] stat_prbs_errors
);

  localparam logic [9:0] ID_WORD = 10'h000;
  localparam logic [9:0] CONTROL_WORD = 10'h001;
  localparam logic [9:0] PRBS_ENABLE_WORD = 10'h002;
  localparam logic [9:0] AGE_LIMIT_WORD = 10'h003;
  localparam logic [9:0] IDLE_INTERVAL_WORD = 10'h004;
  localparam logic [9:0] STATUS_WORD = 10'h005;
  localparam logic [9:0] CRC_ERRORS_WORD = 10'h006;
  localparam logic [9:0] LINK_ERRORS_WORD = 10'h007;
  localparam logic [9:0] EVICTIONS_WORD = 10'h008;
  localparam logic [9:0] STORES_WORD = 10'h009;
  localparam logic [9:0] PRBS_ERRORS_WORD = 10'h010;

  localparam logic [31:0] ID_VALUE = 32'h5743_0100;
  localparam logic [15:0] IDLE_INTERVAL_RESET = 16'd256;

  logic write;
  logic prbs_enable_write;
  logic age_limit_write;
  logic idle_interval_write;
  logic prbs_enable_clk;
  logic age_limit_clk;
  logic idle_interval_clk;
  logic [2:0] lane;

  // Decode writes
  assign write = access_valid & access_write;
  assign prbs_enable_write = write & (access_address == PRBS_ENABLE_WORD);
  assign age_limit_write = write & (access_address == AGE_LIMIT_WORD);
  assign idle_interval_write = write & (access_address == IDLE_INTERVAL_WORD);

  // Gate each register's clock
  // The enable includes reset, because the reset values load through the
  // gated clock.
  clock_gate u_prbs_enable_gate (
    .clk         (core_clk),
    .enable      (prbs_enable_write | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (prbs_enable_clk)
  );

  clock_gate u_age_limit_gate (
    .clk         (core_clk),
    .enable      (age_limit_write | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (age_limit_clk)
  );

  clock_gate u_idle_interval_gate (
    .clk         (core_clk),
    .enable      (idle_interval_write | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (idle_interval_clk)
  );

  // Configuration registers
  always_ff @(posedge prbs_enable_clk) begin
    if (!core_rst_n) begin
      cfg_prbs_en <= 8'd0;
    end else begin
      cfg_prbs_en <= access_write_data[7:0];
    end
  end

  always_ff @(posedge age_limit_clk) begin
    if (!core_rst_n) begin
      cfg_age_limit <= 16'd0;
    end else begin
      cfg_age_limit <= access_write_data;
    end
  end

  always_ff @(posedge idle_interval_clk) begin
    if (!core_rst_n) begin
      cfg_idle_interval <= IDLE_INTERVAL_RESET;
    end else begin
      cfg_idle_interval <= access_write_data;
    end
  end

  // Pulse the flush request
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cfg_flush <= 1'b0;
    end else begin
      cfg_flush <= write & (access_address == CONTROL_WORD) & access_write_data[0];
    end
  end

  // Select the read word
  assign lane = access_address[2:0];

  always_comb begin
    access_read_data = 32'd0;
    case (access_address)
      ID_WORD: access_read_data = ID_VALUE;
      CONTROL_WORD: access_read_data[0] = stat_flush_busy;
      PRBS_ENABLE_WORD: access_read_data[7:0] = cfg_prbs_en;
      AGE_LIMIT_WORD: access_read_data[15:0] = cfg_age_limit;
      IDLE_INTERVAL_WORD: access_read_data[15:0] = cfg_idle_interval;
      STATUS_WORD: access_read_data = {11'd0, stat_lines_valid, 5'd0, stat_flush_busy, stat_discarding, stat_link_active, stat_lane_lock};
      CRC_ERRORS_WORD: access_read_data[15:0] = stat_crc_errors;
      LINK_ERRORS_WORD: access_read_data[15:0] = stat_link_errors;
      EVICTIONS_WORD: access_read_data = stat_evictions;
      STORES_WORD: access_read_data = stat_stores;
      default: begin
        if (access_address[9:3] == PRBS_ERRORS_WORD[9:3]) begin
          access_read_data[15:0] = stat_prbs_errors[lane * 16 +: 16];
        end
      end
    endcase
  end

endmodule
