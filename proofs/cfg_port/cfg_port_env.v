// Clocks and resets for the register port miter, within the rules of the specification
module cfg_port_env #(
  parameter RESET_EDGES = 9,
  parameter ENC_EDGES = 1
) (
  input         cfg_clock_high,
  input         enc_clock_high,
  input         cfg_reset_low,
  input         enc_reset_low,
  input         cfg_req,
  input         cfg_we,
  input  [9:0]  cfg_addr,
  input  [31:0] cfg_wdata,
  input  [31:0] acc_rdata,
  output        differs
);

  // Clocks
  // A clk_cfg edge is let through only after at least ENC_EDGES clk_enc edges since the last one. Any number
  // of clk_enc edges may come between two clk_cfg edges, and edges of both clocks may fall in the same step.
  reg       clk_cfg = 1'b0;
  reg       clk_enc = 1'b0;
  reg [3:0] enc_edges = 4'd0;

  wire enc_rise = enc_clock_high && !clk_enc;
  wire cfg_rise = cfg_clock_high && !clk_cfg && enc_edges >= ENC_EDGES;

  always @($global_clock) begin
    clk_enc <= enc_clock_high;
    clk_cfg <= cfg_rise || (cfg_clock_high && clk_cfg);
    if (cfg_rise) begin
      enc_edges <= 4'd0;
    end else if (enc_rise && enc_edges != 4'd15) begin
      enc_edges <= enc_edges + 4'd1;
    end
  end

  // Resets
  // Each reset input may fall at any step, and rises again only after RESET_EDGES clk_cfg edges. Both start
  // low, as at power-up.
  reg       cfg_rst_n = 1'b0;
  reg       enc_rst_n = 1'b0;
  reg [3:0] cfg_low_edges = 4'd0;
  reg [3:0] enc_low_edges = 4'd0;

  always @($global_clock) begin
    if (cfg_reset_low) begin
      cfg_rst_n <= 1'b0;
    end else if (cfg_low_edges >= RESET_EDGES) begin
      cfg_rst_n <= 1'b1;
    end

    if (enc_reset_low) begin
      enc_rst_n <= 1'b0;
    end else if (enc_low_edges >= RESET_EDGES) begin
      enc_rst_n <= 1'b1;
    end

    if (cfg_rst_n) begin
      cfg_low_edges <= 4'd0;
    end else if (cfg_rise && cfg_low_edges != 4'd15) begin
      cfg_low_edges <= cfg_low_edges + 4'd1;
    end

    if (enc_rst_n) begin
      enc_low_edges <= 4'd0;
    end else if (cfg_rise && enc_low_edges != 4'd15) begin
      enc_low_edges <= enc_low_edges + 4'd1;
    end
  end

  miter u_miter (
    .in_clk_cfg   (clk_cfg),
    .in_cfg_rst_n (cfg_rst_n),
    .in_cfg_req   (cfg_req),
    .in_cfg_we    (cfg_we),
    .in_cfg_addr  (cfg_addr),
    .in_cfg_wdata (cfg_wdata),
    .in_clk_enc   (clk_enc),
    .in_enc_rst_n (enc_rst_n),
    .in_acc_rdata (acc_rdata),
    .trigger      (differs)
  );

endmodule
