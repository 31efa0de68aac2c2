// Block stager cut out for a proof: what it offers the scanner comes from a box whose outputs both designs
// share, and the coefficient fetch reads a table that the box offers afresh in every cycle, so that equal
// fetch addresses read equal coefficients and any contents are allowed. What the stager receives goes into
// the box and is compared.
module jenc_stager #(
  parameter int STAGE_BLOCKS = 2,
  localparam int SLOT_BITS = (STAGE_BLOCKS > 2) ? 2 : 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        beat_valid,
  output logic        beat_ready,
  input  logic [63:0] beat_data,
  input  logic [2:0]  beat_user,
  input  logic        beat_last,
  output logic        head_full,
  output logic [SLOT_BITS-1:0] head_slot,
  output logic [63:1] head_mask,
  output logic [1:0]  head_comp,
  output logic        head_first,
  output logic        head_last,
  output logic        head_frame,
  input  logic        head_release,
  input  logic [SLOT_BITS-1:0] fetch_slot,
  input  logic [5:0]  fetch_pos,
  output logic [11:0] fetch_coef,
  output logic        stager_idle
);
  logic [STAGE_BLOCKS*64*12-1:0] table_now;

  stager_box u_box (.rst_n(rst_n), .beat_valid(beat_valid), .beat_data(beat_data),
                    .beat_user(beat_user), .beat_last(beat_last),
                    .head_release(head_release), .beat_ready(beat_ready), .head_full(head_full),
                    .head_slot(head_slot), .head_mask(head_mask), .head_comp(head_comp), .head_first(head_first),
                    .head_last(head_last), .head_frame(head_frame), .stager_idle(stager_idle),
                    .table_now(table_now));

  always_comb begin
    fetch_coef = '0;
    for (int s = 0; s < STAGE_BLOCKS; s++) begin
      if (fetch_slot == SLOT_BITS'(s)) begin
        fetch_coef = table_now[(s * 64 + fetch_pos) * 12 +: 12];
      end
    end
  end
endmodule
