// Lane with reads and releases held off while its reset is asserted
module jenc_lane_reset_rule (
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

  jenc_lane u_lane (
    .clk_enc     (clk_enc),
    .rst_n       (rst_n),
    .coef_valid  (coef_valid),
    .coef_data   (coef_data),
    .coef_user   (coef_user),
    .coef_last   (coef_last),
    .coef_ready  (coef_ready),
    .tbl_we      (tbl_we),
    .tbl_addr    (tbl_addr),
    .tbl_wdata   (tbl_wdata),
    .rd_req      (rd_req && rst_n),
    .rd_addr     (rd_addr),
    .rd_data     (rd_data),
    .ivl_release (ivl_release && rst_n),
    .ivl_done    (ivl_done),
    .ivl_bytes   (ivl_bytes),
    .ivl_last    (ivl_last),
    .lane_idle   (lane_idle),
    .lane_error  (lane_error),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

endmodule
