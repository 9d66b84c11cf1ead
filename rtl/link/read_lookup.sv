// Read lookup
module read_lookup (
  input  logic [39:0]       page,
  input  logic [3:0][63:0]  sector_select,
  input  logic [15:0]       ls_valid,
  input  logic [15:0][37:0] ls_tag,
  input  logic [15:0][63:0] ls_dirty,
  input  logic [15:0][63:0] ls_present,
  input  logic [15:0]       ls_newer,
  output logic              hit,
  output logic [1:0]        way,
  output logic              dirty,
  output logic              present,
  output logic [3:0]        supply_line
);

  logic [1:0]  set;
  logic [37:0] tag;
  logic [3:0]  set_select;
  logic [15:0] line_dirty;
  logic [15:0] line_present;
  logic [3:0]  match;
  logic [3:0]  newer;
  logic [3:0]  dirty_ways;
  logic [3:0]  present_ways;
  logic [3:0]  report;
  logic [3:0]  supply;
  logic        newer_dirty;

  // Split the page and decode the set
  // The sector comes decoded from the slot's register, one select for each
  // set, of which only the page's own set is nonzero.
  assign set = page[1:0];
  assign tag = page[39:2];

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      set_select[index] = set == 2'(index);
    end
  end

  // Pick the sector's bits of every line
  // Lines outside the page's set give zero.
  always_comb begin
    for (int line = 0; line < 16; line++) begin
      line_dirty[line] = |(ls_dirty[line] & sector_select[line / 4]);
      line_present[line] = |(ls_present[line] & sector_select[line / 4]);
    end
  end

  // Compare the four ways of the set
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      match[index] = 1'b0;
      newer[index] = 1'b0;
      dirty_ways[index] = 1'b0;
      present_ways[index] = 1'b0;
      for (int group = 0; group < 4; group++) begin
        if (set_select[group]) begin
          match[index] = ls_valid[4 * group + index] & (ls_tag[4 * group + index] == tag);
          newer[index] = ls_newer[4 * group + index];
        end
        dirty_ways[index] = dirty_ways[index] | line_dirty[4 * group + index];
        present_ways[index] = present_ways[index] | line_present[4 * group + index];
      end
    end
  end

  // Report the newer copy of a page held twice
  // Its data comes from the newer way when dirty there, else from the
  // streaming way.
  assign report = match & (newer | {4{~|(match & newer)}});
  assign newer_dirty = |(match & newer & dirty_ways);
  assign supply = match & dirty_ways & (newer | {4{~newer_dirty}});

  // Encode the ways
  always_comb begin
    way = '0;
    supply_line = {set, 2'd0};
    for (int index = 1; index < 4; index++) begin
      if (report[index]) begin
        way = 2'(index);
      end
      if (supply[index]) begin
        supply_line[1:0] = 2'(index);
      end
    end
  end

  assign hit = |match;
  assign dirty = |(match & dirty_ways);
  assign present = |(match & present_ways);

endmodule
