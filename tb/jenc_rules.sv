// Internal rules that no port shows, bound into the RTL's modules

// Lane pins
// The checker sees only the lane's ports, so that it also binds to the flat lane netlist that sign-off
// builds for its mutants.
module jenc_lane_pin_rules (
  input logic clk_enc,
  input logic rst_n,
  input logic coef_valid,
  input logic tbl_we,
  input logic rd_req,
  input logic ivl_release,
  input logic lane_idle
);

  idle_falls_after_transfer: assert property (@(posedge clk_enc) disable iff (rst_n !== 1'b1)
    (coef_valid || tbl_we || rd_req || ivl_release) |=> !lane_idle);

  // The proof of the read request register's reset rests on this condition
  no_read_in_reset: assert property (@(posedge clk_enc)
    (rst_n === 1'b0) |-> (rd_req === 1'b0 && ivl_release === 1'b0));

endmodule

bind jenc_lane jenc_lane_pin_rules u_pin_rules (
  .clk_enc     (clk_enc),
  .rst_n       (rst_n),
  .coef_valid  (coef_valid),
  .tbl_we      (tbl_we),
  .rd_req      (rd_req),
  .ivl_release (ivl_release),
  .lane_idle   (lane_idle)
);

// Coder idle
module jenc_coder_rules (
  input logic clk,
  input logic rst_n,
  input logic coding_idle,
  input logic stager_idle,
  input logic scanner_idle,
  input logic huffman_idle,
  input logic packer_idle
);

  idle_only_when_every_unit_is: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    coding_idle |-> (stager_idle && scanner_idle && huffman_idle && packer_idle));

endmodule

bind jenc_coder jenc_coder_rules u_rules (
  .clk          (clk),
  .rst_n        (rst_n),
  .coding_idle  (coding_idle),
  .stager_idle  (stager_idle),
  .scanner_idle (scanner_idle),
  .huffman_idle (huffman_idle),
  .packer_idle  (packer_idle)
);

// Packer flushed
module jenc_packer_rules (
  input logic clk,
  input logic rst_n,
  input logic packer_idle,
  input logic word_we,
  input logic ivl_end
);

  nothing_left_when_idle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    packer_idle |=> (!word_we && !ivl_end));

endmodule

bind jenc_packer jenc_packer_rules u_rules (
  .clk         (clk),
  .rst_n       (rst_n),
  .packer_idle (packer_idle),
  .word_we     (word_we),
  .ivl_end     (ivl_end)
);

// Branch gate between triggers
// The specification gives no hold for the branch gates. We take the 15 cycles of the lanes' root gates,
// so a gate that is still open after 15 cycles without a request counts as never closing. The count
// covers the cycles before the current one, so the current cycle must be quiet too.
module jenc_gate_hold_rules (
  input logic clk,
  input logic rst_n,
  input logic request,
  input logic enable
);

  localparam int QUIET_LIMIT = 15;

  logic [4:0] quiet_cycles;

  always_ff @(posedge clk) begin
    if (rst_n !== 1'b1 || request !== 1'b0) begin
      quiet_cycles <= 5'd0;
    end else if (quiet_cycles != 5'(QUIET_LIMIT)) begin
      quiet_cycles <= quiet_cycles + 5'd1;
    end
  end

  closed_when_quiet: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (quiet_cycles == 5'(QUIET_LIMIT) && !request) |-> !enable);

endmodule

bind jenc_gate_hold jenc_gate_hold_rules u_rules (
  .clk     (clk),
  .rst_n   (rst_n),
  .request (request),
  .enable  (enable)
);
