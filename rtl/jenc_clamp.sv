// Lane output clamp: one AND gate a bit, forced to 0 while the lane is off
module jenc_clamp #(
  parameter int WIDTH = 1
) (
  input  logic             clamp_en,
  input  logic             test_mode,
  input  logic [WIDTH-1:0] lane_out,
  output logic [WIDTH-1:0] top_in
);

  logic pass;

  // Scan shift runs through the lanes, so test mode opens every clamp.
  assign pass = ~clamp_en | test_mode;
  assign top_in = lane_out & {WIDTH{pass}};

endmodule
