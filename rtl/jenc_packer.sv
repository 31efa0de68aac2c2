// Bit packer
// Appends each symbol's code and magnitude bits, MSB first, to a 128-bit accumulator and writes every full word
// to the bank, byte i of the interval in bits 8*(i%16)+7:8*(i%16) of word i/16. The first stage holds the only
// loop, the interval's bit pointer, and left-aligns the symbol with its padding; the next two shift it into place
// from registers, by bits and then by bytes. At the interval's last symbol we pad with ones to a byte, write the last partial word (and the
// spill word if the symbol crossed a word boundary), then report the byte count one cycle after the last write.
module jenc_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         code_valid,
  input  logic [27:0]  code_bits,
  input  logic [4:0]   code_len,
  input  logic         code_last,
  input  logic         code_frame,
  output logic         word_we,
  output logic [7:0]   word_addr,
  output logic [127:0] word_data,
  output logic         ivl_end,
  output logic [11:0]  ivl_end_bytes,
  output logic         ivl_end_last,
  output logic         packer_idle
);

  // Bit pointer and alignment
  logic [14:0] pointer_q;
  logic        open_q;
  logic [14:0] sum;
  logic [7:0]  end_bits;
  logic        round_up;
  logic [2:0]  pad;
  logic [6:0]  pad_bits;
  logic [11:0] bytes;

  assign sum = pointer_q + 15'(code_len);
  assign end_bits = 8'(pointer_q[6:0]) + 8'(code_len);
  assign round_up = code_last && (end_bits[2:0] != 3'd0);
  assign pad = code_last ? 3'd0 - end_bits[2:0] : 3'd0;
  assign pad_bits = ~(7'h7F >> pad);
  assign bytes = sum[14:3] + 12'(sum[2:0] != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer_q <= '0;
      open_q <= 1'b0;
    end else if (code_valid) begin
      pointer_q <= code_last ? 15'd0 : sum;
      open_q <= !code_last;
    end
  end

  logic        align_valid_q;
  logic [34:0] align_field_q;
  logic [6:0]  align_offset_q;
  logic [7:0]  align_word_q;
  logic [7:0]  align_end_q;
  logic        align_last_q;
  logic [11:0] align_bytes_q;
  logic        align_frame_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_valid_q <= 1'b0;
    end else begin
      align_valid_q <= code_valid;
    end
  end

  // The left shift drops code bits above the symbol's length
  always_ff @(posedge clk) begin
    align_field_q <= {code_bits, pad_bits} << (5'd28 - code_len);
    align_offset_q <= pointer_q[6:0];
    align_word_q <= pointer_q[14:7];
    align_end_q <= round_up ? {end_bits[7:3] + 5'd1, 3'd0} : end_bits;
    align_last_q <= code_last;
    align_bytes_q <= bytes;
    align_frame_q <= code_frame;
  end

  // Bit offset within the byte
  logic        place_valid_q;
  logic [41:0] place_field_q;
  logic [3:0]  place_offset_q;
  logic [7:0]  place_word_q;
  logic [7:0]  place_end_q;
  logic        place_last_q;
  logic [11:0] place_bytes_q;
  logic        place_frame_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      place_valid_q <= 1'b0;
    end else begin
      place_valid_q <= align_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    place_field_q <= {align_field_q, 7'd0} >> align_offset_q[2:0];
    place_offset_q <= align_offset_q[6:3];
    place_word_q <= align_word_q;
    place_end_q <= align_end_q;
    place_last_q <= align_last_q;
    place_bytes_q <= align_bytes_q;
    place_frame_q <= align_frame_q;
  end

  // Placement; accumulator bit 127 is the word's first bit
  // Bits past position 162 of the word are never occupied
  /* verilator lint_off UNUSEDSIGNAL */
  logic [169:0] placed;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [127:0] merged;
  logic [34:0]  spill;
  logic         wrap;
  logic         spill_word;
  logic [127:0] accumulator_q;
  logic         tail_q;
  logic [34:0]  tail_bits_q;
  logic [7:0]   tail_word_q;
  logic         done_q;
  logic         write;
  logic [127:0] write_bits;

  assign placed = {place_field_q, 128'd0} >> {place_offset_q, 3'd0};
  assign merged = accumulator_q | placed[169:42];
  assign spill = placed[41:7];
  assign wrap = place_end_q[7];
  assign spill_word = wrap && (place_end_q[6:0] != 7'd0);
  assign write = tail_q || (place_valid_q && (wrap || (place_last_q && (place_end_q != 8'd0))));
  assign write_bits = tail_q ? {tail_bits_q, 93'd0} : merged;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulator_q <= '0;
      tail_q <= 1'b0;
      done_q <= 1'b0;
      word_we <= 1'b0;
      ivl_end <= 1'b0;
    end else begin
      if (place_valid_q) begin
        if (place_last_q) begin
          accumulator_q <= '0;
        end else if (wrap) begin
          accumulator_q <= {spill, 93'd0};
        end else begin
          accumulator_q <= merged;
        end
      end
      tail_q <= place_valid_q && place_last_q && spill_word;
      done_q <= tail_q || (place_valid_q && place_last_q && !spill_word);
      word_we <= write;
      ivl_end <= done_q;
    end
  end

  always_ff @(posedge clk) begin
    if (place_valid_q && place_last_q) begin
      ivl_end_bytes <= place_bytes_q;
      ivl_end_last <= place_frame_q;
    end
  end

  always_ff @(posedge clk) begin
    tail_bits_q <= spill;
    tail_word_q <= place_word_q + 8'd1;
  end

  always_ff @(posedge clk) begin
    if (write) begin
      word_addr <= tail_q ? tail_word_q : place_word_q;
      for (int b = 0; b < 16; b++) begin
        word_data[8*b +: 8] <= write_bits[127-8*b -: 8];
      end
    end
  end

  assign packer_idle = !open_q && !place_valid_q && !tail_q && !done_q && !ivl_end;

  // The spill word never meets a full word of the next interval
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) tail_q |-> !(place_valid_q && wrap));

endmodule
