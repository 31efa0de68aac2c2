// Huffman lookup
// Turns each symbol into its code and magnitude bits in four stages: size and magnitude, table access, capture of
// the table word, and code assembly. AC entries come from the table SRAM (luma in bits 31:0, chroma in 63:32,
// addressed by the RUN/SIZE byte) and DC entries from flops. The SRAM's read data is captured as it arrives and
// selected only in the following stage.
module jenc_huffman (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tbl_we,
  input  logic [8:0]   tbl_addr,
  input  logic [63:0]  tbl_wdata,
  input  logic         sym_valid,
  input  logic         sym_dc,
  input  logic [3:0]   sym_run,
  input  logic [12:0]  sym_value,
  input  logic         sym_chroma,
  input  logic         sym_last,
  input  logic         sym_frame,
  output logic         code_valid,
  output logic [27:0]  code_bits,
  output logic [4:0]   code_len,
  output logic         code_last,
  output logic         code_frame,
  output logic         code_error,
  output logic         huffman_idle
);

  // Size and magnitude
  logic        negative;
  logic [11:0] adjusted;
  logic [11:0] magnitude;
  logic [3:0]  size;

  assign negative = sym_value[12];
  assign adjusted = negative ? sym_value[11:0] - 12'd1 : sym_value[11:0];
  assign magnitude = negative ? ~adjusted : adjusted;

  always_comb begin
    size = '0;
    for (int i = 0; i < 12; i++) begin
      if (magnitude[i]) begin
        size = 4'(i + 1);
      end
    end
  end

  logic        size_valid_q;
  logic        size_dc_q;
  logic [3:0]  size_run_q;
  logic [3:0]  size_q;
  logic [11:0] size_bits_q;
  logic        size_chroma_q;
  logic        size_last_q;
  logic        size_frame_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      size_valid_q <= 1'b0;
    end else begin
      size_valid_q <= sym_valid;
    end
  end

  always_ff @(posedge clk) begin
    size_dc_q <= sym_dc;
    size_run_q <= sym_run;
    size_q <= size;
    size_bits_q <= adjusted;
    size_chroma_q <= sym_chroma;
    size_last_q <= sym_last;
    size_frame_q <= sym_frame;
  end

  // Table access
  logic        ac_write;
  logic        ram_ce;
  logic [7:0]  ram_addr;
  // The lookup keeps only the code and length fields of each half
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] ram_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [20:0] dc_luma_q [13];
  logic [20:0] dc_chroma_q [13];

  assign ac_write = tbl_we && !tbl_addr[8];
  assign ram_ce = ac_write || (size_valid_q && !size_dc_q);
  assign ram_addr = tbl_we ? tbl_addr[7:0] : {size_run_q, size_q};

  jenc_ram_256x64 u_ac_table (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ac_write),
    .addr  (ram_addr),
    .wdata (tbl_wdata),
    .rdata (ram_rdata)
  );

  always_ff @(posedge clk) begin
    for (int c = 0; c < 13; c++) begin
      if (tbl_we && tbl_addr[8] && (tbl_addr[7:0] == 8'(c))) begin
        dc_luma_q[c] <= tbl_wdata[20:0];
        dc_chroma_q[c] <= tbl_wdata[52:32];
      end
    end
  end

  logic [20:0] dc_entry;

  always_comb begin
    dc_entry = '0;
    for (int c = 0; c < 13; c++) begin
      if (size_q == 4'(c)) begin
        dc_entry = size_chroma_q ? dc_chroma_q[c] : dc_luma_q[c];
      end
    end
  end

  logic        lookup_valid_q;
  logic        lookup_dc_q;
  logic [20:0] lookup_dc_entry_q;
  logic [3:0]  lookup_size_q;
  logic [11:0] lookup_bits_q;
  logic        lookup_chroma_q;
  logic        lookup_last_q;
  logic        lookup_frame_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid_q <= 1'b0;
    end else begin
      lookup_valid_q <= size_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    lookup_dc_q <= size_dc_q;
    lookup_dc_entry_q <= dc_entry;
    lookup_size_q <= size_q;
    lookup_bits_q <= size_bits_q & ~(12'hFFF << size_q);
    lookup_chroma_q <= size_chroma_q;
    lookup_last_q <= size_last_q;
    lookup_frame_q <= size_frame_q;
  end

  // Table word capture
  logic        entry_valid_q;
  logic [20:0] entry_ac_luma_q;
  logic [20:0] entry_ac_chroma_q;
  logic        entry_dc_q;
  logic [20:0] entry_dc_code_q;
  logic [3:0]  entry_size_q;
  logic [11:0] entry_bits_q;
  logic        entry_chroma_q;
  logic        entry_last_q;
  logic        entry_frame_q;

  always_ff @(posedge clk) begin
    entry_ac_luma_q <= ram_rdata[20:0];
    entry_ac_chroma_q <= ram_rdata[52:32];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid_q <= 1'b0;
    end else begin
      entry_valid_q <= lookup_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    entry_dc_q <= lookup_dc_q;
    entry_dc_code_q <= lookup_dc_entry_q;
    entry_size_q <= lookup_size_q;
    entry_bits_q <= lookup_bits_q;
    entry_chroma_q <= lookup_chroma_q;
    entry_last_q <= lookup_last_q;
    entry_frame_q <= lookup_frame_q;
  end

  // Code assembly; code bits above the entry's length fall out in the packer's alignment
  logic [20:0] entry;
  logic [4:0]  length;

  always_comb begin
    if (entry_dc_q) begin
      entry = entry_dc_code_q;
    end else if (entry_chroma_q) begin
      entry = entry_ac_chroma_q;
    end else begin
      entry = entry_ac_luma_q;
    end
  end

  assign length = entry[20:16];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_valid <= 1'b0;
      code_error <= 1'b0;
    end else begin
      code_valid <= entry_valid_q;
      code_error <= entry_valid_q && (length == 5'd0);
    end
  end

  always_ff @(posedge clk) begin
    code_bits <= ({12'd0, entry[15:0]} << entry_size_q) | {16'd0, entry_bits_q};
    code_len <= length + 5'(entry_size_q);
    code_last <= entry_last_q;
    code_frame <= entry_frame_q;
  end

  assign huffman_idle = !size_valid_q && !lookup_valid_q && !entry_valid_q && !code_valid;

endmodule
