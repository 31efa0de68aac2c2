// Branch clock gate enable with a short hold after the last request
module jenc_gate_hold #(
  parameter int HOLD = 3
) (
  input  logic clk,
  input  logic rst_n,
  input  logic request,
  output logic enable
);

  logic [1:0] hold_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_q <= 2'(HOLD);
    end else if (request) begin
      hold_q <= 2'(HOLD);
    end else if (hold_q != 2'd0) begin
      hold_q <= hold_q - 2'd1;
    end
  end

  assign enable = request | (hold_q != 2'd0) | ~rst_n;

endmodule
