// Lane power sequence, lane root clock enables, lane reset and clamp enable
//
// From off, the lanes come up when the power request and the synchronized power-good are both high: 16 clocked
// cycles in reset, release, 8 more cycles, then the clamps open. They go down when the request falls while the
// encoder is idle, or at once when power-good falls: clamps and resets first, 8 clocked cycles, then the clocks
// stop. lanes_down marks those 8 cycles, in which the top clears its own record of the lanes' work. While the
// lanes are on, each root gate stays open while its lane is busy or shortly after anything was sent toward it,
// long enough for the lane's updated idle flag to come back.
module jenc_power_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       lane_power,
  input  logic       encoder_idle,
  input  logic       pwr_good,
  input  logic [3:0] lane_idle,
  input  logic [3:0] lane_activity,
  // verilator lint_off UNUSEDSIGNAL
  // The root gates take test_mode on their own test pin, so it needs no logic here.
  input  logic       test_mode,
  // verilator lint_on UNUSEDSIGNAL
  output logic       clamp_en,
  output logic       lane_rst_n,
  output logic [3:0] lane_clk_en,
  output logic       lanes_on,
  output logic       lanes_off,
  output logic       lanes_down,
  output logic       pwr_good_sync,
  output logic       tables_invalidate,
  output logic       power_lost
);

  localparam logic [3:0] RESET_CYCLES = 4'd15;
  localparam logic [3:0] SETTLE_CYCLES = 4'd7;
  localparam logic [3:0] ACTIVITY_HOLD = 4'd15;

  typedef enum logic [2:0] {
    OFF,
    UP_RESET,
    UP_SETTLE,
    ON,
    DOWN_RESET
  } power_state_t;

  power_state_t state;
  power_state_t state_next;
  logic [3:0]   step;
  logic [3:0]   step_next;
  logic         sequence_next;
  logic [3:0]   activity [4];
  logic [3:0]   activity_pending;

  jenc_sync u_pwr_good_sync (
    .clk      (clk),
    .async_in (pwr_good),
    .sync_out (pwr_good_sync)
  );

  // Sequence
  always_comb begin
    state_next = state;
    step_next = (step == 4'd0) ? 4'd0 : step - 4'd1;
    case (state)
      OFF: begin
        if (lane_power && pwr_good_sync) begin
          state_next = UP_RESET;
          step_next = RESET_CYCLES;
        end
      end
      UP_RESET: begin
        if (!pwr_good_sync) begin
          state_next = DOWN_RESET;
          step_next = SETTLE_CYCLES;
        end else if (step == 4'd0) begin
          state_next = UP_SETTLE;
          step_next = SETTLE_CYCLES;
        end
      end
      UP_SETTLE: begin
        if (!pwr_good_sync) begin
          state_next = DOWN_RESET;
          step_next = SETTLE_CYCLES;
        end else if (step == 4'd0) begin
          state_next = ON;
        end
      end
      ON: begin
        if (!pwr_good_sync || (!lane_power && encoder_idle)) begin
          state_next = DOWN_RESET;
          step_next = SETTLE_CYCLES;
        end
      end
      DOWN_RESET: begin
        if (step == 4'd0) begin
          state_next = OFF;
        end
      end
      default: begin
        state_next = DOWN_RESET;
        step_next = SETTLE_CYCLES;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= OFF;
      step <= 4'd0;
    end else begin
      state <= state_next;
      step <= step_next;
    end
  end

  // Power-good loss
  // True in the cycle that the sequence leaves UP_RESET, UP_SETTLE or ON because power-good fell, which is
  // never the case for an ordinary power-down or a loss while off or already going down.
  assign power_lost = (state == UP_RESET || state == UP_SETTLE || state == ON) && !pwr_good_sync;

  // Lane controls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clamp_en <= 1'b1;
      lane_rst_n <= 1'b0;
      lanes_on <= 1'b0;
      lanes_off <= 1'b1;
      lanes_down <= 1'b0;
      tables_invalidate <= 1'b0;
    end else begin
      clamp_en <= state_next != ON;
      lane_rst_n <= state_next == UP_SETTLE || state_next == ON;
      lanes_on <= state_next == ON;
      lanes_off <= state_next == OFF;
      lanes_down <= state_next == DOWN_RESET;
      tables_invalidate <= state == DOWN_RESET && state_next == OFF;
    end
  end

  // Root clock enables
  // Every sequence state keeps the gates open and the activity counters loaded, so a lane that has just come
  // up, or had its reset change, is clocked until its idle flag is current again.
  assign sequence_next = state_next == UP_RESET || state_next == UP_SETTLE || state_next == DOWN_RESET;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (!rst_n) begin
        activity[lane] <= 4'd0;
      end else if (state_next == OFF) begin
        activity[lane] <= 4'd0;
      end else if (lane_activity[lane] || sequence_next) begin
        activity[lane] <= ACTIVITY_HOLD;
      end else if (activity[lane] != 4'd0) begin
        activity[lane] <= activity[lane] - 4'd1;
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      activity_pending[lane] = activity[lane] != 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_clk_en <= 4'd0;
    end else if (state_next == OFF) begin
      lane_clk_en <= 4'd0;
    end else if (sequence_next) begin
      lane_clk_en <= 4'hF;
    end else begin
      lane_clk_en <= ~lane_idle | lane_activity | activity_pending;
    end
  end

  // Sequence rules
  clamps_while_not_on : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !lane_rst_n || !lanes_on |-> clamp_en);

  gates_open_in_sequence : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !lane_rst_n && !lanes_off |-> lane_clk_en == 4'hF);

  gates_closed_when_off : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    lanes_off |-> lane_clk_en == 4'd0 && clamp_en && !lane_rst_n);

endmodule
