// Lane coding pipeline: block stager, scanner, Huffman lookup and bit packer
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

  localparam int SLOT_BITS = (STAGE_BLOCKS > 2) ? 2 : 1;

  // Stager to scanner
  logic        head_full;
  logic [SLOT_BITS-1:0] head_slot;
  logic [63:1] head_mask;
  logic [1:0]  head_comp;
  logic        head_first;
  logic        head_last;
  logic        head_frame;
  logic        head_release;
  logic [SLOT_BITS-1:0] fetch_slot;
  logic [5:0]  fetch_pos;
  logic [11:0] fetch_coef;

  // Scanner to Huffman lookup
  logic        sym_valid;
  logic        sym_dc;
  logic [3:0]  sym_run;
  logic [12:0] sym_value;
  logic        sym_chroma;
  logic        sym_last;
  logic        sym_frame;

  // Huffman lookup to packer
  logic        code_valid;
  logic [27:0] code_bits;
  logic [4:0]  code_len;
  logic        code_last;
  logic        code_frame;

  logic stager_idle;
  logic scanner_idle;
  logic huffman_idle;
  logic packer_idle;

  jenc_stager #(
    .STAGE_BLOCKS (STAGE_BLOCKS)
  ) u_stager (
    .clk          (clk),
    .rst_n        (rst_n),
    .beat_valid   (beat_valid),
    .beat_ready   (beat_ready),
    .beat_data    (beat_data),
    .beat_user    (beat_user),
    .beat_last    (beat_last),
    .head_full    (head_full),
    .head_slot    (head_slot),
    .head_mask    (head_mask),
    .head_comp    (head_comp),
    .head_first   (head_first),
    .head_last    (head_last),
    .head_frame   (head_frame),
    .head_release (head_release),
    .fetch_slot   (fetch_slot),
    .fetch_pos    (fetch_pos),
    .fetch_coef   (fetch_coef),
    .stager_idle  (stager_idle)
  );

  jenc_scanner #(
    .STAGE_BLOCKS (STAGE_BLOCKS)
  ) u_scanner (
    .clk            (clk),
    .rst_n          (rst_n),
    .head_full      (head_full),
    .head_slot      (head_slot),
    .head_mask      (head_mask),
    .head_comp      (head_comp),
    .head_first     (head_first),
    .head_last      (head_last),
    .head_frame     (head_frame),
    .head_release   (head_release),
    .bank_available (bank_available),
    .bank_claim     (bank_claim),
    .fetch_slot     (fetch_slot),
    .fetch_pos      (fetch_pos),
    .fetch_coef     (fetch_coef),
    .sym_valid      (sym_valid),
    .sym_dc         (sym_dc),
    .sym_run        (sym_run),
    .sym_value      (sym_value),
    .sym_chroma     (sym_chroma),
    .sym_last       (sym_last),
    .sym_frame      (sym_frame),
    .scanner_idle   (scanner_idle)
  );

  jenc_huffman u_huffman (
    .clk          (clk),
    .rst_n        (rst_n),
    .tbl_we       (tbl_we),
    .tbl_addr     (tbl_addr),
    .tbl_wdata    (tbl_wdata),
    .sym_valid    (sym_valid),
    .sym_dc       (sym_dc),
    .sym_run      (sym_run),
    .sym_value    (sym_value),
    .sym_chroma   (sym_chroma),
    .sym_last     (sym_last),
    .sym_frame    (sym_frame),
    .code_valid   (code_valid),
    .code_bits    (code_bits),
    .code_len     (code_len),
    .code_last    (code_last),
    .code_frame   (code_frame),
    .code_error   (code_error),
    .huffman_idle (huffman_idle)
  );

  jenc_packer u_packer (
    .clk           (clk),
    .rst_n         (rst_n),
    .code_valid    (code_valid),
    .code_bits     (code_bits),
    .code_len      (code_len),
    .code_last     (code_last),
    .code_frame    (code_frame),
    .word_we       (word_we),
    .word_addr     (word_addr),
    .word_data     (word_data),
    .ivl_end       (ivl_end),
    .ivl_end_bytes (ivl_end_bytes),
    .ivl_end_last  (ivl_end_last),
    .packer_idle   (packer_idle)
  );

  assign coding_idle = stager_idle && scanner_idle && huffman_idle && packer_idle;

endmodule
