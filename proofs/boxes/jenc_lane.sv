// The lane as a box, compared at its pins

module jenc_lane (
  input  logic        clk_enc,
  input  logic        rst_n,
  input  logic        coef_valid,
  input  logic [63:0] coef_data,
  input  logic [2:0]  coef_user,
  input  logic        coef_last,
  output logic        coef_ready,
  input  logic        tbl_we,
  input  logic [8:0]  tbl_addr,
  input  logic [63:0] tbl_wdata,
  input  logic        rd_req,
  input  logic [8:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        ivl_release,
  output logic        ivl_done,
  output logic [11:0] ivl_bytes,
  output logic        ivl_last,
  output logic        lane_idle,
  output logic        lane_error,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [4:0]  scan_in,
  output logic [4:0]  scan_out
);
endmodule
