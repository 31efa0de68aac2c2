// Repeater register stage for signals that cross the top
module jenc_repeater #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_data <= '0;
    end else if (enable) begin
      out_data <= in_data;
    end
  end

endmodule
