// Two-flop synchronizer whose first stage may settle to the value its input had one step before
module jenc_sync (
  input  clk,
  input  async_in,
  output sync_out
);

  // The choice is left undriven here and made a port of the model, shared by both sides of the miter
  wire settle_new;
  reg  input_before;
  reg  stage1;
  reg  stage2;

  always @($global_clock) begin
    input_before <= async_in;
  end

  always @(posedge clk) begin
    stage1 <= settle_new ? async_in : input_before;
    stage2 <= stage1;
  end

  assign sync_out = stage2;

endmodule
