// Lane coding pipeline: stager, scanner, Huffman lookup and packer
module jenc_coder #(
  parameter int STAGE_BLOCKS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [63:0]  beat_data,
  input  logic [2:0]   beat_user,
  input  logic         beat_last,
  input  logic         tbl_we,
  input  logic [8:0]   tbl_addr,
  input  logic [63:0]  tbl_wdata,
  input  logic         bank_available,
  output logic         bank_claim,
  output logic         word_we,
  output logic [7:0]   word_addr,
  output logic [127:0] word_data,
  output logic         ivl_end,
  output logic [11:0]  ivl_end_bytes,
  output logic         ivl_end_last,
  output logic         coding_idle,
  output logic         code_error
);

  // Port list only for now; the units follow
  assign beat_ready = 1'b0;
  assign bank_claim = 1'b0;
  assign word_we = 1'b0;
  assign word_addr = '0;
  assign word_data = '0;
  assign ivl_end = 1'b0;
  assign ivl_end_bytes = '0;
  assign ivl_end_last = 1'b0;
  assign coding_idle = 1'b1;
  assign code_error = 1'b0;

endmodule
