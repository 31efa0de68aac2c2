// Two block stagers on the same inputs, each fetching from an address of its own: whatever the fetch addresses,
// the stagers must stay alike, and equal addresses must read equal coefficients
module stager_pair (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  input  logic [2:0]  beat_user,
  input  logic        beat_last,
  input  logic        head_release,
  input  logic [1:0]  gold_fetch_slot,
  input  logic [5:0]  gold_fetch_pos,
  input  logic [1:0]  gate_fetch_slot,
  input  logic [5:0]  gate_fetch_pos,
  output logic        trigger
);
  logic [76:0] gold_out, gate_out;
  logic [11:0] gold_coef, gate_coef;

  jenc_stager #(.STAGE_BLOCKS(3)) gold (
    .clk(clk), .rst_n(rst_n), .beat_valid(beat_valid), .beat_ready(gold_out[0]), .beat_data(beat_data),
    .beat_user(beat_user), .beat_last(beat_last), .head_full(gold_out[1]), .head_slot(gold_out[3:2]),
    .head_mask(gold_out[66:4]), .head_comp(gold_out[68:67]), .head_first(gold_out[69]), .head_last(gold_out[70]),
    .head_frame(gold_out[71]), .head_release(head_release), .fetch_slot(gold_fetch_slot),
    .fetch_pos(gold_fetch_pos), .fetch_coef(gold_coef), .stager_idle(gold_out[72]));
  jenc_stager #(.STAGE_BLOCKS(3)) gate (
    .clk(clk), .rst_n(rst_n), .beat_valid(beat_valid), .beat_ready(gate_out[0]), .beat_data(beat_data),
    .beat_user(beat_user), .beat_last(beat_last), .head_full(gate_out[1]), .head_slot(gate_out[3:2]),
    .head_mask(gate_out[66:4]), .head_comp(gate_out[68:67]), .head_first(gate_out[69]), .head_last(gate_out[70]),
    .head_frame(gate_out[71]), .head_release(head_release), .fetch_slot(gate_fetch_slot),
    .fetch_pos(gate_fetch_pos), .fetch_coef(gate_coef), .stager_idle(gate_out[72]));
  assign gold_out[76:73] = '0;
  assign gate_out[76:73] = '0;

  assign trigger = (gold_out != gate_out)
                || ({gold_fetch_slot, gold_fetch_pos} == {gate_fetch_slot, gate_fetch_pos} && gold_coef != gate_coef);
endmodule
