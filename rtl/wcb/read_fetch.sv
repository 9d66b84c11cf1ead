// Read holds and fetches
module read_fetch (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic [1:0]             hold_valid,
  input  logic [1:0][3:0]        hold_line,
  input  logic [1:0][5:0]        hold_sector,
  input  logic [1:0]             hold_next_flit,
  input  logic                   verdict_valid,
  input  logic                   verdict_good,

  input  logic                   fetch_valid,
  input  logic [1:0]             fetch_set,
  input  logic [5:0]             fetch_sector,
  input  logic [11:0]            fetch_tag,
  output logic                   fetch_done,

  output logic [3:0]             page_line,
  input  logic [39:0]            page,
  input  logic                   page_busy,

  output logic [15:0]            hold_entry_valid,
  output logic [15:0][3:0]       hold_entry_line,
  output logic [15:0][5:0]       hold_entry_sector,
  output logic [15:0]            held_line,
  output logic [15:0]            hold_arriving,

  output logic                   read_valid,
  output logic [2:0]             read_bank,
  output logic [7:0]             read_row,
  input  logic                   read_grant,
  output logic [39:0]            read_page,
  output logic [6:0]             read_beat,
  output logic [11:0]            read_tag
);

  // Holds are kept in link order, which is also the order in which their
  // READs are accepted east, so an accepted dirty READ names the oldest hold
  // not yet fetched. The hold names the line that supplies the data, which
  // is the streaming copy when the newer one is clean there.
  logic [4:0] head;
  logic [4:0] requested;
  logic [4:0] committed;
  logic [4:0] tail;
  logic       verdict_bad;
  logic [1:0] arrive;
  logic [1:0] arrive_count;
  logic [1:0] arrive_current;
  logic [1:0] commit_count;
  logic       fetch_end;

  assign verdict_bad = verdict_valid & ~verdict_good;
  assign arrive = hold_valid & {2{~verdict_bad}};
  assign arrive_count = 2'(arrive[0]) + 2'(arrive[1]);
  assign arrive_current = arrive & ~hold_next_flit;
  assign commit_count = 2'(arrive_current[0]) + 2'(arrive_current[1]);

  // A good verdict commits the holds given so far, and a bad one drops every
  // tentative hold, those arriving with it too.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      requested <= '0;
      committed <= '0;
      tail <= '0;
    end else begin
      if (verdict_bad) begin
        tail <= committed;
      end else begin
        tail <= tail + 5'(arrive_count);
      end
      if (verdict_valid && verdict_good) begin
        committed <= tail + 5'(commit_count);
      end
      if (fetch_valid) begin
        requested <= requested + 5'd1;
      end
      if (fetch_end) begin
        head <= head + 5'd1;
      end
    end
  end

  // store arriving holds and the tags of accepted READs
  logic [15:0][11:0] entry_tag;
  logic [3:0]        second;

  assign second = tail[3:0] + 4'd1;

  for (genvar e = 0; e < 16; e++) begin : g_entry
    logic        take;
    logic        hold_clk;
    logic        tag_clk;
    logic [3:0]  line_held;
    logic [5:0]  sector_held;
    logic [11:0] tag_held;

    assign take = (|arrive & (tail[3:0] == 4'(e))) | (&arrive & (second == 4'(e)));

    clock_gate hold_gate (
      .clk         (clk),
      .enable      (take),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      if (tail[3:0] == 4'(e) && arrive[0]) begin
        line_held <= hold_line[0];
        sector_held <= hold_sector[0];
      end else begin
        line_held <= hold_line[1];
        sector_held <= hold_sector[1];
      end
    end

    clock_gate tag_gate (
      .clk         (clk),
      .enable      (fetch_valid & (requested[3:0] == 4'(e))),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag_held <= fetch_tag;
    end

    assign hold_entry_line[e] = line_held;
    assign hold_entry_sector[e] = sector_held;
    assign entry_tag[e] = tag_held;
  end

  // Keep the valid entries, and those up to the last good verdict, as masks
  // beside the pointers, so that the hold checks need no pointer arithmetic.
  // A bad verdict returns the valid mask to the committed one.
  logic [15:0] head_select;
  logic [15:0] tail_select;
  logic [15:0] second_select;
  logic [15:0] fetched;
  logic [15:0] arriving;
  logic [15:0] arriving_current;
  logic [15:0] committed_valid;

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      tail_select[e] = tail[3:0] == 4'(e);
      second_select[e] = second == 4'(e);
    end
  end

  assign fetched = head_select & {16{fetch_end}};
  assign arriving = (tail_select & {16{|arrive}}) | (second_select & {16{&arrive}});
  assign arriving_current = (tail_select & {16{|arrive_current}}) | (second_select & {16{&arrive_current}});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_select <= 16'd1;
      hold_entry_valid <= '0;
      committed_valid <= '0;
    end else begin
      if (fetch_end) begin
        head_select <= {head_select[14:0], head_select[15]};
      end
      if (verdict_bad) begin
        hold_entry_valid <= committed_valid & ~fetched;
      end else begin
        hold_entry_valid <= (hold_entry_valid & ~fetched) | arriving;
      end
      if (verdict_valid && verdict_good) begin
        committed_valid <= (hold_entry_valid & ~fetched) | arriving_current;
      end else begin
        committed_valid <= committed_valid & ~fetched;
      end
    end
  end

  // lines with a hold, and holds arriving in this cycle
  always_comb begin
    for (int line = 0; line < 16; line++) begin
      held_line[line] = 1'b0;
      for (int entry = 0; entry < 16; entry++) begin
        held_line[line] = held_line[line] | (hold_entry_valid[entry] & (hold_entry_line[entry] == 4'(line)));
      end
      hold_arriving[line] = (hold_valid[0] & (hold_line[0] == 4'(line)))
                            | (hold_valid[1] & (hold_line[1] == 4'(line)));
    end
  end

  // Fetch the oldest requested sector, taking its page while the eviction
  // engine leaves the page lookup free. The head entry's line, sector and tag
  // are registered with the page, because the head stays until the fetch ends.
  logic        active;
  logic        active_half;
  logic [3:0]  head_line;
  logic [5:0]  head_sector;
  logic [11:0] head_tag;
  logic [3:0]  line;
  logic [5:0]  sector;

  always_comb begin
    head_line = '0;
    head_sector = '0;
    head_tag = '0;
    for (int e = 0; e < 16; e++) begin
      head_line = head_line | (hold_entry_line[e] & {4{head_select[e]}});
      head_sector = head_sector | (hold_entry_sector[e] & {6{head_select[e]}});
      head_tag = head_tag | (entry_tag[e] & {12{head_select[e]}});
    end
  end

  assign page_line = head_line;
  assign fetch_end = read_grant & active_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      active_half <= 1'b0;
    end else if (!active) begin
      active <= (head != requested) & ~page_busy;
      active_half <= 1'b0;
      read_page <= page;
      line <= head_line;
      sector <= head_sector;
      read_tag <= head_tag;
    end else if (read_grant) begin
      active <= ~active_half;
      active_half <= ~active_half;
    end
  end

  // release the request credit once half 1 is read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_done <= 1'b0;
    end else begin
      fetch_done <= fetch_end;
    end
  end

  assign read_valid = active;
  assign read_bank = sector[2:0];
  assign read_row = {line, sector[5:3], active_half};
  assign read_beat = {sector, active_half};

  // check the table's size against the request credits
  always @(posedge clk) begin
    if (rst_n) begin
      assert (5'(tail - head) + 5'(arrive_count) <= 5'd16);
      for (int e = 0; e < 16; e++) begin
        assert (hold_entry_valid[e] == ({1'b0, 4'(4'(e) - head[3:0])} < 5'(tail - head)));
        assert (head_select[e] == (head[3:0] == 4'(e)));
      end
      assert (!(fetch_valid && requested == committed));
      assert (!(fetch_valid && (hold_entry_sector[requested[3:0]] != fetch_sector
                                || hold_entry_line[requested[3:0]][3:2] != fetch_set)));
    end
  end

endmodule
