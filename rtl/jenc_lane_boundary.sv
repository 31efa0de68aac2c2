// Lane boundary: forward registers, output clamps and boundary registers of one lane.
// Every lane input leaves the top from a register placed next to the lane's pins, and every lane output
// passes its clamp and is registered again before top logic sees it. Only scan_out skips the register,
// so the flow can stitch it straight to the top port.
module jenc_lane_boundary #(
  parameter int CREDIT_LAG = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clamp_en,
  input  logic        test_mode,

  // From the top
  input  logic        lane_rst_n,
  input  logic        coef_valid,
  input  logic [63:0] coef_data,
  input  logic [2:0]  coef_user,
  input  logic        coef_last,
  input  logic        tbl_we,
  input  logic [8:0]  tbl_addr,
  input  logic [63:0] tbl_wdata,
  input  logic        rd_req,
  input  logic [8:0]  rd_addr,
  input  logic        ivl_release,

  // Lane pins
  output logic        pin_rst_n,
  output logic        pin_coef_valid,
  output logic [63:0] pin_coef_data,
  output logic [2:0]  pin_coef_user,
  output logic        pin_coef_last,
  input  logic        pin_coef_ready,
  output logic        pin_tbl_we,
  output logic [8:0]  pin_tbl_addr,
  output logic [63:0] pin_tbl_wdata,
  output logic        pin_rd_req,
  output logic [8:0]  pin_rd_addr,
  input  logic [63:0] pin_rd_data,
  output logic        pin_ivl_release,
  input  logic        pin_ivl_done,
  input  logic [11:0] pin_ivl_bytes,
  input  logic        pin_ivl_last,
  input  logic        pin_lane_idle,
  input  logic        pin_lane_error,
  input  logic [4:0]  pin_scan_out,

  // To the top
  output logic        coef_ready,
  output logic [63:0] rd_data,
  output logic        ivl_done,
  output logic [11:0] ivl_bytes,
  output logic        ivl_last,
  output logic        lane_idle,
  output logic        lane_error,
  output logic [4:0]  scan_out,
  output logic        lane_activity,
  output logic        busy
);

  // Forward registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_rst_n <= 1'b0;
      pin_coef_valid <= 1'b0;
      pin_coef_data <= 64'd0;
      pin_coef_user <= 3'd0;
      pin_coef_last <= 1'b0;
      pin_tbl_we <= 1'b0;
      pin_tbl_addr <= 9'd0;
      pin_tbl_wdata <= 64'd0;
      pin_rd_req <= 1'b0;
      pin_rd_addr <= 9'd0;
      pin_ivl_release <= 1'b0;
    end else begin
      pin_rst_n <= lane_rst_n;
      pin_coef_valid <= coef_valid;
      pin_tbl_we <= tbl_we;
      pin_rd_req <= rd_req;
      pin_ivl_release <= ivl_release;
      if (coef_valid) begin
        pin_coef_data <= coef_data;
        pin_coef_user <= coef_user;
        pin_coef_last <= coef_last;
      end
      if (tbl_we) begin
        pin_tbl_addr <= tbl_addr;
        pin_tbl_wdata <= tbl_wdata;
      end
      if (rd_req) begin
        pin_rd_addr <= rd_addr;
      end
    end
  end

  // Output clamps
  localparam int LANE_OUT_WIDTH = 1 + 64 + 1 + 12 + 1 + 1 + 1 + 5;

  logic [LANE_OUT_WIDTH-1:0] lane_out;
  logic [LANE_OUT_WIDTH-1:0] clamped;
  logic        clamped_coef_ready;
  logic [63:0] clamped_rd_data;
  logic        clamped_ivl_done;
  logic [11:0] clamped_ivl_bytes;
  logic        clamped_ivl_last;
  logic        clamped_lane_idle;
  logic        clamped_lane_error;

  assign lane_out = {pin_coef_ready, pin_rd_data, pin_ivl_done, pin_ivl_bytes, pin_ivl_last, pin_lane_idle,
                     pin_lane_error, pin_scan_out};

  jenc_clamp #(
    .WIDTH (LANE_OUT_WIDTH)
  ) u_clamp (
    .clamp_en  (clamp_en),
    .test_mode (test_mode),
    .lane_out  (lane_out),
    .top_in    (clamped)
  );

  assign {clamped_coef_ready, clamped_rd_data, clamped_ivl_done, clamped_ivl_bytes, clamped_ivl_last,
          clamped_lane_idle, clamped_lane_error, scan_out} = clamped;

  // Boundary registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_ready <= 1'b0;
      rd_data <= 64'd0;
      ivl_done <= 1'b0;
      ivl_bytes <= 12'd0;
      ivl_last <= 1'b0;
      lane_idle <= 1'b0;
      lane_error <= 1'b0;
    end else begin
      coef_ready <= clamped_coef_ready;
      rd_data <= clamped_rd_data;
      ivl_done <= clamped_ivl_done;
      ivl_bytes <= clamped_ivl_bytes;
      ivl_last <= clamped_ivl_last;
      lane_idle <= clamped_lane_idle;
      lane_error <= clamped_lane_error;
    end
  end

  // Activity toward the lane
  // lane_idle falls the cycle after an event reaches the pin and needs one more cycle through the boundary
  // register, so busy covers the event from launch until that lower lane_idle is here.
  logic pin_event;
  logic pin_event_q;

  assign lane_activity = coef_valid | tbl_we | rd_req | ivl_release;
  assign pin_event = pin_coef_valid | pin_tbl_we | pin_rd_req | pin_ivl_release;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_event_q <= 1'b0;
    end else begin
      pin_event_q <= pin_event;
    end
  end

  assign busy = lane_activity | pin_event | pin_event_q;

  // Credit at the pins
  // Beats still arrive for CREDIT_LAG cycles after coef_ready falls at the pin, which the lane's 16-entry
  // threshold has to cover together with its own delay from a beat to its credit.
  logic [4:0] late_beats_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_beats_q <= 5'd0;
    end else if (clamped_coef_ready) begin
      late_beats_q <= 5'd0;
    end else if (pin_coef_valid) begin
      late_beats_q <= late_beats_q + 5'd1;
    end
  end

  a_beats_within_credit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    late_beats_q <= 5'(CREDIT_LAG));

endmodule
