// Ordered set marker
module skp_marker (
  input  logic        clk,
  input  logic        word_valid,
  input  logic [31:0] word_data,
  input  logic        word_os,
  input  logic        word_first,
  input  logic        word_skp,
  output logic        mark_valid,
  output logic        mark_os,
  output logic        mark_os_start,
  output logic        mark_skp_end,
  output logic        mark_sds,
  output logic        mark_removable
);

  localparam logic [7:0]  SKP_END_SYMBOL = 8'hE1;
  localparam logic [7:0]  SDS_SYMBOL = 8'hE1;
  localparam logic [31:0] SKP_WORD = 32'hAAAA_AAAA;

  always_ff @(posedge clk) begin
    mark_valid <= word_valid;
    mark_os <= word_os;
    mark_os_start <= word_os && word_first;
    mark_skp_end <= word_skp && word_data[7:0] == SKP_END_SYMBOL;
    mark_sds <= word_os && word_first && word_data[7:0] == SDS_SYMBOL;
    mark_removable <= word_skp && word_data == SKP_WORD;
  end

endmodule
