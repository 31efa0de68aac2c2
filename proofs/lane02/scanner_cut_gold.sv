// Block scanner cut out for the proof of lane mutant 2, frozen side: its outputs come from a box whose
// outputs both designs share, and what it receives goes into the box and is compared. A second box gives
// other symbol data, which only the mutant's side reads.
module jenc_scanner #(
  parameter int STAGE_BLOCKS = 2,
  localparam int SLOT_BITS = (STAGE_BLOCKS > 2) ? 2 : 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        head_full,
  input  logic [SLOT_BITS-1:0] head_slot,
  input  logic [63:1] head_mask,
  input  logic [1:0]  head_comp,
  input  logic        head_first,
  input  logic        head_last,
  input  logic        head_frame,
  output logic        head_release,
  input  logic        bank_available,
  output logic        bank_claim,
  output logic [SLOT_BITS-1:0] fetch_slot,
  output logic [5:0]  fetch_pos,
  input  logic [11:0] fetch_coef,
  output logic        sym_valid,
  output logic        sym_dc,
  output logic [3:0]  sym_run,
  output logic [12:0] sym_value,
  output logic        sym_chroma,
  output logic        sym_last,
  output logic        sym_frame,
  output logic        scanner_idle
);
  logic [21:0] offered, other;

  scanner_box u_box (.rst_n(rst_n), .head_full(head_full), .head_slot(head_slot), .head_mask(head_mask),
                     .head_comp(head_comp), .head_first(head_first), .head_last(head_last),
                     .head_frame(head_frame), .bank_available(bank_available), .head_release(head_release),
                     .bank_claim(bank_claim), .fetch_slot(fetch_slot), .fetch_pos(fetch_pos),
                     .sym_valid(sym_valid), .sym_data(offered), .scanner_idle(scanner_idle));
  (* keep *) junk_box u_junk (.sym_data(other));

  always_comb begin
    {sym_dc, sym_run, sym_value, sym_chroma, sym_last, sym_frame} = offered;
  end
endmodule
