// Scanner with an uninterpreted coefficient store: the fetch reads a table that an input offers afresh in every
// cycle, so equal fetch addresses read equal coefficients. Symbol data count only while sym_valid is 1.
module scanner_env (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          head_full,
  input  logic [1:0]    head_slot,
  input  logic [63:1]   head_mask,
  input  logic [1:0]    head_comp,
  input  logic          head_first,
  input  logic          head_last,
  input  logic          head_frame,
  input  logic          bank_available,
  input  logic [2303:0] table_now,
  output logic          head_release,
  output logic          bank_claim,
  output logic          sym_valid,
  output logic [21:0]   sym_data,
  output logic          scanner_idle
);
  logic [1:0]  fetch_slot;
  logic [5:0]  fetch_pos;
  logic [11:0] fetch_coef;
  logic        sym_dc, sym_chroma, sym_last, sym_frame;
  logic [3:0]  sym_run;
  logic [12:0] sym_value;

  always_comb begin
    fetch_coef = '0;
    for (int s = 0; s < 3; s++) begin
      if (fetch_slot == 2'(s)) begin
        fetch_coef = table_now[(s * 64 + fetch_pos) * 12 +: 12];
      end
    end
  end

  jenc_scanner #(.STAGE_BLOCKS(3)) u_scanner (
    .clk(clk), .rst_n(rst_n), .head_full(head_full), .head_slot(head_slot), .head_mask(head_mask),
    .head_comp(head_comp), .head_first(head_first), .head_last(head_last), .head_frame(head_frame),
    .head_release(head_release), .bank_available(bank_available), .bank_claim(bank_claim),
    .fetch_slot(fetch_slot), .fetch_pos(fetch_pos), .fetch_coef(fetch_coef), .sym_valid(sym_valid),
    .sym_dc(sym_dc), .sym_run(sym_run), .sym_value(sym_value), .sym_chroma(sym_chroma), .sym_last(sym_last),
    .sym_frame(sym_frame), .scanner_idle(scanner_idle));

  assign sym_data = sym_valid ? {sym_dc, sym_run, sym_value, sym_chroma, sym_last, sym_frame} : 22'd0;
endmodule
