// The kit's memories for the proof of lane mutant 2: each passes on only the pins that its model
// (rtl/macros) acts on in that cycle, into a box. The box's read data is an input that both designs share.
// fakeram: ce; we while ce; the address while ce; the write data while writing. The register file: wen and,
// while wen, the address, the mask and the masked data; ren and, while ren, the read address.
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);
  pins_256x128 u_pins (.ce(ce_in), .we(ce_in && we_in), .addr(ce_in ? addr_in : 8'd0),
                       .wd((ce_in && we_in) ? wd_in : 128'd0), .rd(rd_out));
endmodule

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);
  pins_256x64 u_pins (.ce(ce_in), .we(ce_in && we_in), .addr(ce_in ? addr_in : 8'd0),
                      .wd((ce_in && we_in) ? wd_in : 64'd0), .rd(rd_out));
endmodule

module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);
  pins_128x64 u_pins (.wen(wen_in), .waddr(wen_in ? waddr_in : 7'd0), .wmask(wen_in ? wmask_in : 64'd0),
                      .wdata(wen_in ? (wdata_in & wmask_in) : 64'd0), .ren(ren_in),
                      .raddr(ren_in ? raddr_in : 7'd0), .rdata(rdata_out));
endmodule

// The SRAM clock gates: the memories above act on their enables, which are the gates' own, and not on their
// clocks, so the clock passes straight through.
module ICGx8DC_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);
  assign GCLK = CLK;
endmodule
