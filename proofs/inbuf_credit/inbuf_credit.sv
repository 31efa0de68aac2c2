// Lane input buffer behind its pin register, fed by a source that keeps the credit rule
module inbuf_credit #(
  parameter int CREDIT_LAG = 6
) (
  input  logic        clk,
  input  logic        reset_in,
  input  logic        offer,
  input  logic [63:0] coef_data,
  input  logic [2:0]  coef_user,
  input  logic        coef_last,
  input  logic        beat_ready,
  output logic        bad
);

  // Reset in the first cycle, and whenever the source asks
  logic started = 1'b0;
  logic rst_n;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign rst_n = started && !reset_in;

  // Credit rule
  // A beat goes in whenever the source offers one, except where it would be beat CREDIT_LAG + 1 since
  // coef_ready fell. The count follows the lane boundary's own check of the rule.
  logic       coef_valid;
  logic       coef_ready;
  logic [4:0] late_beats = 5'd0;

  assign coef_valid = offer && (coef_ready || late_beats < 5'(CREDIT_LAG));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_beats <= 5'd0;
    end else if (coef_ready) begin
      late_beats <= 5'd0;
    end else if (coef_valid) begin
      late_beats <= late_beats + 5'd1;
    end
  end

  // Lane pin register
  logic        coef_valid_q = 1'b0;
  logic [63:0] coef_data_q;
  logic [2:0]  coef_user_q;
  logic        coef_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_valid_q <= 1'b0;
    end else begin
      coef_valid_q <= coef_valid;
    end
    coef_data_q <= coef_data;
    coef_user_q <= coef_user;
    coef_last_q <= coef_last;
  end

  // Input buffer
  logic        beat_valid;
  logic [63:0] beat_data;
  logic [2:0]  beat_user;
  logic        beat_last;
  logic        inbuf_empty;

  jenc_lane_inbuf u_inbuf (
    .clk         (clk),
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

  // Never full, and the free entries start at the write pointer
  assign bad = started && rst_n
            && !(u_inbuf.stored <= 8'd127 && (u_inbuf.write_ptr - u_inbuf.read_ptr) == u_inbuf.stored[6:0]);

endmodule
