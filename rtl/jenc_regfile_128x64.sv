// Lane input buffer SRAM wrapper (kit macro fakeregfile_128x64, one read and one write port)
module jenc_regfile_128x64 (
  input  logic        clk,
  input  logic        wclock_en,
  input  logic        rclock_en,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  // Port clocks
  // Both ports run on the one lane clock, each through a gate of its own that opens only in cycles that use
  // the port, because the macro's clock pins draw the same charge on every edge. The gates are sized for the
  // pins' 25 fF, and the flow connects their SE to test_mode.
  logic write_clk;
  logic read_clk;

  ICGx8DC_ASAP7_75t_R u_write_clock_gate (
    .CLK  (clk),
    .ENA  (wclock_en),
    .SE   (1'b0),
    .GCLK (write_clk)
  );

  ICGx8DC_ASAP7_75t_R u_read_clock_gate (
    .CLK  (clk),
    .ENA  (rclock_en),
    .SE   (1'b0),
    .GCLK (read_clk)
  );

  // The macro has no use for a partial write here, so the write mask is tied to all ones.
  fakeregfile_128x64 u_macro (
    .wclk      (write_clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
