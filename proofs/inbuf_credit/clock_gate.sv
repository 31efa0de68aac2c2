// The SRAM clock gate of the input buffer's register file, for the credit model only
// The model's flops all take yosys's one global clock. The register file writes and reads only on the same
// enables that open its two gates, so passing the clock straight through changes nothing that the model counts.
module ICGx8DC_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);
  assign GCLK = CLK;
endmodule
