// Output FIFO bank SRAM wrapper (kit macro fakeram_256x64, single port) with a clock gate of its own
module jenc_gated_ram_256x64 (
  input  logic        clk,
  input  logic        clock_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // Macro clock
  // The macro's clock pin draws the same charge on every edge, enabled or not, so it is clocked only in
  // cycles that access it. The gate is sized for the pin's 25 fF, and the flow connects its SE to test_mode.
  logic macro_clk;

  ICGx8DC_ASAP7_75t_R u_clock_gate (
    .CLK  (clk),
    .ENA  (clock_en),
    .SE   (1'b0),
    .GCLK (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
