// Lane partition: pin registers, input buffer, coding pipeline and coded banks
module jenc_lane #(
  parameter int STAGE_BLOCKS = 3
) (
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

  // Input pin registers
  logic        coef_valid_q;
  logic [63:0] coef_data_q;
  logic [2:0]  coef_user_q;
  logic        coef_last_q;
  logic        tbl_we_q;
  logic [8:0]  tbl_addr_q;
  logic [63:0] tbl_wdata_q;
  logic        rd_req_q;
  logic [8:0]  rd_addr_q;
  logic        ivl_release_q;

  always_ff @(posedge clk_enc) begin
    if (!rst_n) begin
      coef_valid_q <= 1'b0;
      tbl_we_q <= 1'b0;
      rd_req_q <= 1'b0;
      ivl_release_q <= 1'b0;
    end else begin
      coef_valid_q <= coef_valid;
      tbl_we_q <= tbl_we;
      rd_req_q <= rd_req;
      ivl_release_q <= ivl_release;
    end
  end

  always_ff @(posedge clk_enc) begin
    coef_data_q <= coef_data;
    coef_user_q <= coef_user;
    coef_last_q <= coef_last;
    tbl_addr_q <= tbl_addr;
    tbl_wdata_q <= tbl_wdata;
    rd_addr_q <= rd_addr;
  end

  // Input buffer
  logic        beat_valid;
  logic        beat_ready;
  logic [63:0] beat_data;
  logic [2:0]  beat_user;
  logic        beat_last;
  logic        inbuf_empty;

  jenc_lane_inbuf u_inbuf (
    .clk         (clk_enc),
    .rst_n       (rst_n),
    .in_valid    (coef_valid_q),
    .in_data     (coef_data_q),
    .in_user     (coef_user_q),
    .in_last     (coef_last_q),
    .coef_ready  (coef_ready),
    .beat_valid  (beat_valid),
    .beat_ready  (beat_ready),
    .beat_data   (beat_data),
    .beat_user   (beat_user),
    .beat_last   (beat_last),
    .inbuf_empty (inbuf_empty)
  );

  // Coding pipeline
  logic         bank_available;
  logic         bank_claim;
  logic         word_we;
  logic [7:0]   word_addr;
  logic [127:0] word_data;
  logic         ivl_end;
  logic [11:0]  ivl_end_bytes;
  logic         ivl_end_last;
  logic         coding_idle;
  logic         code_error;

  jenc_coder #(
    .STAGE_BLOCKS (STAGE_BLOCKS)
  ) u_coder (
    .clk            (clk_enc),
    .rst_n          (rst_n),
    .beat_valid     (beat_valid),
    .beat_ready     (beat_ready),
    .beat_data      (beat_data),
    .beat_user      (beat_user),
    .beat_last      (beat_last),
    .tbl_we         (tbl_we_q),
    .tbl_addr       (tbl_addr_q),
    .tbl_wdata      (tbl_wdata_q),
    .bank_available (bank_available),
    .bank_claim     (bank_claim),
    .word_we        (word_we),
    .word_addr      (word_addr),
    .word_data      (word_data),
    .ivl_end        (ivl_end),
    .ivl_end_bytes  (ivl_end_bytes),
    .ivl_end_last   (ivl_end_last),
    .coding_idle    (coding_idle),
    .code_error     (code_error)
  );

  // Coded banks and read port
  logic rd_returning;
  logic banks_empty;
  logic read_busy;

  jenc_lane_banks u_banks (
    .clk            (clk_enc),
    .rst_n          (rst_n),
    .bank_available (bank_available),
    .bank_claim     (bank_claim),
    .word_we        (word_we),
    .word_addr      (word_addr),
    .word_data      (word_data),
    .ivl_end        (ivl_end),
    .ivl_end_bytes  (ivl_end_bytes),
    .ivl_end_last   (ivl_end_last),
    .rd_req         (rd_req_q),
    .rd_addr        (rd_addr_q),
    .ivl_release    (ivl_release_q),
    .rd_data        (rd_data),
    .ivl_done       (ivl_done),
    .ivl_bytes      (ivl_bytes),
    .ivl_last       (ivl_last),
    .rd_returning   (rd_returning),
    .banks_empty    (banks_empty),
    .read_busy      (read_busy)
  );

  // Status
  // The raw pins take part so that lane_idle falls in the cycle after a
  // transfer reaches the lane, before its pin register has acted.
  logic pin_activity;
  logic lane_quiet;

  assign pin_activity = coef_valid || tbl_we || rd_req || ivl_release;
  assign lane_quiet = !coef_valid_q && !tbl_we_q && !ivl_release_q && !read_busy
                   && inbuf_empty && coding_idle && banks_empty;

  always_ff @(posedge clk_enc) begin
    if (!rst_n) begin
      lane_idle <= 1'b0;
      lane_error <= 1'b0;
    end else begin
      lane_idle <= lane_quiet && !pin_activity;
      lane_error <= code_error;
    end
  end

  // Scan chains are stitched by the flow
  logic unused_test;

  assign unused_test = ^{scan_en, test_mode, scan_in};
  assign scan_out = '0;

  // Read port timing
  logic [2:0] run_history;

  always_ff @(posedge clk_enc) begin
    run_history <= {run_history[1:0], rst_n};
  end

  read_latency: assert property (@(posedge clk_enc) disable iff (rst_n !== 1'b1) ($past(rd_req, 3) && run_history == 3'b111) |-> rd_returning);
  read_no_extra: assert property (@(posedge clk_enc) disable iff (rst_n !== 1'b1) rd_returning |-> $past(rd_req, 3));
  read_zero: assert property (@(posedge clk_enc) disable iff (rst_n !== 1'b1) !rd_returning |-> (rd_data == 64'd0));

endmodule
