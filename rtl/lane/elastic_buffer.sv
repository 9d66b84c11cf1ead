// Elastic buffer
module elastic_buffer #(
  parameter int DEPTH = 32,
  localparam int WIDTH = 38
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic [WIDTH-1:0] write_entry,
  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             scan_en,
  output logic             read_valid,
  output logic [35:0]      read_word,
  output logic             read_removable,
  output logic             read_hold,
  output logic             write_reset_seen
);

  localparam int COUNT_WIDTH = $clog2(2 * DEPTH);

  // Entry fields
  localparam int VALID_BIT = 37;
  localparam int REMOVABLE_BIT = 36;
  localparam int SKP_END_BIT = 34;
  localparam int OS_START_BIT = 33;

  logic [DEPTH-1:0]       write_select;
  logic                   write_enable;
  logic [COUNT_WIDTH-1:0] write_gray;
  logic                   write_request;
  logic                   write_zero;
  logic [COUNT_WIDTH-1:0] write_gray_seen;
  logic                   write_zero_seen;

  logic [DEPTH-1:0]       read_select;
  logic [COUNT_WIDTH-1:0] read_gray;
  logic                   read_request;
  logic                   read_zero;
  logic [COUNT_WIDTH-1:0] read_gray_seen;
  logic                   read_request_seen;
  logic                   read_zero_seen;
  logic                   read_copy;

  logic [WIDTH-1:0]       rows [DEPTH];
  logic [WIDTH-1:0]       read_entry;

  // Write side
  eb_write_control #(
    .DEPTH (DEPTH)
  ) u_write_control (
    .clk             (write_clk),
    .rst_n           (write_rst_n),
    .entry_valid     (write_entry[VALID_BIT]),
    .entry_removable (write_entry[REMOVABLE_BIT]),
    .entry_os_start  (write_entry[OS_START_BIT]),
    .entry_skp_end   (write_entry[SKP_END_BIT]),
    .read_gray       (read_gray_seen),
    .read_request    (read_request_seen),
    .read_zero       (read_zero_seen),
    .write_select    (write_select),
    .write_enable    (write_enable),
    .write_gray      (write_gray),
    .write_request   (write_request),
    .write_zero      (write_zero)
  );

  // Store rows on gated write clocks
  for (genvar row = 0; row < DEPTH; row++) begin : storage
    logic             row_clk;
    logic [WIDTH-1:0] stored;

    clock_gate u_gate (
      .clk         (write_clk),
      .enable      (write_enable && write_select[row]),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      stored <= write_entry;
    end

    assign rows[row] = stored;
  end

  // Cross the pointers and the handshake
  for (genvar bit_index = 0; bit_index < COUNT_WIDTH; bit_index++) begin : pointer_sync
    sync_bit u_write_gray_sync (
      .clk      (read_clk),
      .data_in  (write_gray[bit_index]),
      .data_out (write_gray_seen[bit_index])
    );

    sync_bit u_read_gray_sync (
      .clk      (write_clk),
      .data_in  (read_gray[bit_index]),
      .data_out (read_gray_seen[bit_index])
    );
  end

  sync_bit u_write_request_sync (
    .clk      (read_clk),
    .data_in  (write_request),
    .data_out (write_reset_seen)
  );

  sync_bit u_write_zero_sync (
    .clk      (read_clk),
    .data_in  (write_zero),
    .data_out (write_zero_seen)
  );

  sync_bit u_read_request_sync (
    .clk      (write_clk),
    .data_in  (read_request),
    .data_out (read_request_seen)
  );

  sync_bit u_read_zero_sync (
    .clk      (write_clk),
    .data_in  (read_zero),
    .data_out (read_zero_seen)
  );

  // Read side
  always_comb begin
    read_entry = '0;
    for (int row = 0; row < DEPTH; row++) begin
      read_entry = read_entry | (rows[row] & {WIDTH{read_select[row]}});
    end
  end

  eb_read_control #(
    .DEPTH (DEPTH)
  ) u_read_control (
    .clk             (read_clk),
    .rst_n           (read_rst_n),
    .entry_valid     (read_entry[VALID_BIT]),
    .entry_removable (read_entry[REMOVABLE_BIT]),
    .entry_skp_end   (read_entry[SKP_END_BIT]),
    .write_gray      (write_gray_seen),
    .write_request   (write_reset_seen),
    .write_zero      (write_zero_seen),
    .read_select     (read_select),
    .read_gray       (read_gray),
    .read_request    (read_request),
    .read_zero       (read_zero),
    .hold            (read_hold),
    .out_valid       (read_valid),
    .out_copy        (read_copy)
  );

  // Register the word
  always_ff @(posedge read_clk) begin
    read_word[32:0] <= read_entry[32:0];
    read_word[OS_START_BIT] <= read_entry[OS_START_BIT] && !read_copy;
    read_word[35:34] <= read_entry[35:34];
    read_removable <= read_entry[REMOVABLE_BIT];
  end

endmodule
