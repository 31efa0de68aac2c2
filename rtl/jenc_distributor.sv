// Coefficient distributor.
// We accept s_axis beats into one register stage and send each one to the lane that codes its interval,
// counting beats and blocks ourselves and flagging framing errors as we go. Interval k of a frame goes to
// lane k mod 4, and lane 0 takes the first interval after every frame end. s_axis_tready is a flop that is
// computed one cycle ahead from the state after this cycle's beat, the target lane's credit and the control
// bits, so a beat is only accepted when its lane has credit.
module jenc_distributor (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] s_axis_tdata,
  input  logic [2:0]  s_axis_tuser,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  input  logic        ctrl_enable,
  input  logic        ctrl_lane_power,
  input  logic        lanes_on,
  input  logic        lanes_down,
  input  logic        tables_valid,

  input  logic [3:0]  coef_ready,
  output logic [3:0]  coef_valid,
  output logic [63:0] coef_data,
  output logic [2:0]  coef_user,
  output logic        coef_last,

  output logic        err_ivl_start,
  output logic        err_component,
  output logic        err_tlast_block,
  output logic        err_tlast_short,

  output logic        frame_active,
  output logic        idle,
  output logic        clock_request
);

  localparam int LAST_BEAT = 15;
  localparam int LAST_BLOCK = 5;

  logic       ready_q;
  logic       in_frame_q;
  logic [3:0] beat_q;
  logic [2:0] block_q;
  logic [1:0] lane_q;
  logic [1:0] component_q;
  logic       discard_q;

  logic       fire;
  logic       first_beat;
  logic       block_end;
  logic       interval_full;
  logic       frame_end;
  logic       interval_end;
  logic [1:0] beat_component;
  logic       bad_start;
  logic       bad_component;
  logic       bad_tlast_block;
  logic       bad_tlast_short;

  logic       in_frame_next;
  logic [3:0] beat_next;
  logic [2:0] block_next;
  logic [1:0] lane_next;
  logic       new_frame_allowed;
  logic       ready_next;
  logic       ready_without_beat;
  logic       discard_next;

  logic [3:0] valid_q;
  logic [63:0] data_q;
  logic [2:0] user_q;
  logic       last_q;
  logic [3:0] error_q;

  // Beat decode
  assign fire = s_axis_tvalid & s_axis_tready;
  assign first_beat = (beat_q == 4'd0) & (block_q == 3'd0);
  assign block_end = (beat_q == 4'(LAST_BEAT));
  assign interval_full = block_end & (block_q == 3'(LAST_BLOCK));
  assign frame_end = s_axis_tlast & block_end;
  assign interval_end = interval_full | frame_end;
  assign beat_component = s_axis_tuser[2:1];

  // Framing checks
  assign bad_start = s_axis_tuser[0] ^ first_beat;
  assign bad_component = (beat_component == 2'd3) | ((beat_q != 4'd0) & (beat_component != component_q));
  assign bad_tlast_block = s_axis_tlast & ~block_end;
  assign bad_tlast_short = frame_end & ~interval_full;

  // Position after this cycle
  always_comb begin
    in_frame_next = in_frame_q;
    beat_next = beat_q;
    block_next = block_q;
    lane_next = lane_q;
    if (fire) begin
      in_frame_next = ~frame_end;
      beat_next = beat_q + 4'd1;
      if (block_end) begin
        block_next = block_q + 3'd1;
      end
      if (interval_end) begin
        block_next = 3'd0;
        lane_next = lane_q + 2'd1;
      end
      if (frame_end) begin
        lane_next = 2'd0;
      end
    end
  end

  // Ready for the next beat
  // ENABLE, LANE_POWER and TABLES_VALID only matter for a frame's first beat, so clearing them never
  // cuts a frame short.
  assign new_frame_allowed = ctrl_enable & ctrl_lane_power & tables_valid;
  assign ready_next = lanes_on & coef_ready[lane_next] & (in_frame_next | new_frame_allowed);

  // Frame position
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      in_frame_q <= 1'b0;
      beat_q <= 4'd0;
      block_q <= 3'd0;
      lane_q <= 2'd0;
      component_q <= 2'd0;
    end else begin
      ready_q <= ready_next;
      in_frame_q <= in_frame_next;
      beat_q <= beat_next;
      block_q <= block_next;
      lane_q <= lane_next;
      if (fire & (beat_q == 4'd0)) begin
        component_q <= beat_component;
      end
    end
  end

  // Frame cut by a power-down
  // The lanes drop every beat they hold when they are reset on the way down, which inside a frame happens only
  // on a power-good loss. We keep counting the rest of that frame after the power-up and drop its beats up to
  // its end, so the next frame starts at lane 0 with the lanes and the merger empty.
  assign discard_next = in_frame_next & (discard_q | lanes_down);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard_q <= 1'b0;
    end else begin
      discard_q <= discard_next;
    end
  end

  // Broadcast bus
  // The bus loads on the ready flop alone, without the late tvalid, to keep s_axis_tvalid off the 68-bit enable.
  // A beat that loads without tvalid carries no coef_valid, so the boundaries ignore it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 4'd0;
      data_q <= 64'd0;
      user_q <= 3'd0;
      last_q <= 1'b0;
    end else begin
      valid_q <= {4{fire & ~discard_q & ~lanes_down}} & (4'd1 << lane_q);
      if (ready_q) begin
        data_q <= s_axis_tdata;
        user_q <= {beat_component, frame_end};
        last_q <= interval_end;
      end
    end
  end

  // Error pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_q <= 4'd0;
    end else begin
      error_q <= {4{fire}} & {bad_tlast_short, bad_tlast_block, bad_component, bad_start};
    end
  end

  // The reset term closes the port in the first cycle of a reset, before the reset edge clears ready_q.
  assign s_axis_tready = ready_q & rst_n;
  assign coef_valid = valid_q;
  assign coef_data = data_q;
  assign coef_user = user_q;
  assign coef_last = last_q;
  assign err_ivl_start = error_q[0];
  assign err_component = error_q[1];
  assign err_tlast_block = error_q[2];
  assign err_tlast_short = error_q[3];

  // Status and branch clock request
  // The branch gate must stay open while ready_q has to change, or a stale ready could accept a beat for a
  // lane without credit, while a frame cut by a power-down is still to be marked, and while a pulse register
  // still has to return to 0. The ready term is taken as if no beat came in, which keeps the late tlast off the
  // gate's enable: with s_axis_tvalid at 1 the gate is open anyway, and without it ready_next is exactly this.
  assign ready_without_beat = lanes_on & coef_ready[lane_q] & (in_frame_q | new_frame_allowed);
  assign frame_active = in_frame_q;
  assign idle = ~(|valid_q);
  assign clock_request = ~rst_n | s_axis_tvalid | (ready_without_beat ^ ready_q) |
                         (lanes_down & in_frame_q & ~discard_q) | (|valid_q) | (|error_q);

  // Credit rule
  logic [3:0] credit_seen_q;

  always_ff @(posedge clk) begin
    credit_seen_q <= coef_ready;
  end

  a_beat_has_credit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    fire |-> credit_seen_q[lane_q]);

  a_one_lane_at_a_time: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $onehot0(valid_q));

endmodule
