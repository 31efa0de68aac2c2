// Stuffing compaction: a piece of up to 8 bytes is expanded to at most 16 by a zero after every 0xFF
// (a marker piece comes with no stuff flags), registered, and then appended at the byte fill point of a
// 23-byte packing register that hands out one 64-bit word a cycle. Only the fill count closes a loop in
// one cycle; the item and the fill count that place the bytes both come straight from registers.
module jenc_stuffer (
  input  logic        clk,
  input  logic        rst_n,

  // Pieces in
  input  logic        piece_valid,
  output logic        piece_ready,
  input  logic [63:0] piece_data,
  input  logic [3:0]  piece_count,
  input  logic [7:0]  piece_mask,
  input  logic [7:0]  piece_flags,
  input  logic        piece_frame_end,

  // Words out
  output logic        wr_valid,
  output logic [63:0] wr_data,
  output logic        wr_last,
  output logic [3:0]  wr_count,
  input  logic        wr_room,
  input  logic        wr_last_room,

  output logic        busy
);

  // Stuffing
  logic [7:0][3:0]  stuff_pos;
  logic [14:0][7:0] stuff_bytes;
  logic [4:0]       stuff_count;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      stuff_pos[i] = 4'(i);
      for (int j = 0; j < i; j++) begin
        stuff_pos[i] = stuff_pos[i] + {3'd0, piece_flags[j]};
      end
    end
    stuff_count = {1'b0, piece_count};
    for (int i = 0; i < 8; i++) begin
      stuff_count = stuff_count + {4'd0, piece_flags[i]};
    end
    for (int q = 0; q < 15; q++) begin
      stuff_bytes[q] = 8'h00;
      for (int i = 0; i < 8; i++) begin
        if (piece_mask[i] && stuff_pos[i] == 4'(q)) begin
          stuff_bytes[q] = piece_data[8*i +: 8];
        end
      end
    end
  end

  // Item register
  logic         item_valid;
  logic [119:0] item_data;
  logic [4:0]   item_count;
  logic         item_frame_end;
  logic         item_take;

  assign piece_ready = !item_valid || item_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_valid <= 1'b0;
    end else if (piece_ready) begin
      item_valid <= piece_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_data <= '0;
      item_count <= 5'd0;
      item_frame_end <= 1'b0;
    end else if (piece_ready && piece_valid) begin
      item_data <= stuff_bytes;
      item_count <= stuff_count;
      item_frame_end <= piece_frame_end;
    end
  end

  // Packing register
  // pack_fill counts the bytes held (0..24, the last always a stuffed zero that is not stored). A frame end sets pack_flush, which sends the rest as the
  // frame's last word before the next frame's first byte is taken, so every frame starts a new word.
  // An end item with no bytes flushes from the item register instead, because the word that leaves
  // in the cycle it would be taken may already be the frame's last. For the same reason a word that would
  // empty the register leaves only once the next item is in, since that item may be such an end.
  logic [183:0] pack_data;
  logic [4:0]   pack_fill;
  logic         pack_flush;
  logic         empty_end;
  logic         ending;
  logic         full_word;
  logic         final_word;
  logic         emit;
  logic         flush_done;
  logic [4:0]   fill_after;
  logic [183:0] kept;
  logic [183:0] placed;

  assign empty_end = item_valid && item_frame_end && item_count == 5'd0 && !pack_flush;
  assign ending = pack_flush || empty_end;
  assign full_word = pack_fill > 5'd8 || (pack_fill == 5'd8 && item_valid);
  assign final_word = ending && pack_fill != 5'd0 && pack_fill <= 5'd8;
  assign emit = wr_room && (full_word || final_word) && (!final_word || wr_last_room);
  assign flush_done = ending && ((emit && final_word) || pack_fill == 5'd0);
  assign fill_after = emit ? (final_word ? 5'd0 : pack_fill - 5'd8) : pack_fill;
  assign item_take = item_valid && (!ending || flush_done) && fill_after <= 5'd8;

  assign kept = emit ? {64'd0, pack_data[183:64]} : pack_data;
  assign placed = {64'd0, item_data} << {fill_after[3:0], 3'b000};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pack_data <= '0;
      pack_fill <= '0;
      pack_flush <= 1'b0;
    end else begin
      pack_data <= item_take ? (kept | placed) : kept;
      pack_fill <= fill_after + (item_take ? item_count : 5'd0);
      pack_flush <= (pack_flush && !flush_done) || (item_take && item_frame_end && item_count != 5'd0);
    end
  end

  assign wr_valid = emit;
  assign wr_data = pack_data[63:0];
  assign wr_last = final_word;
  assign wr_count = final_word ? pack_fill[3:0] : 4'd8;

  assign busy = item_valid || pack_fill != 5'd0 || pack_flush;

  // Checks
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pack_fill <= 5'd24);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) item_valid |-> item_count <= 5'd16);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) piece_valid |-> piece_count <= 4'd8);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) piece_valid |-> piece_mask == 8'((9'd1 << piece_count) - 9'd1));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) piece_valid |-> (piece_flags & ~piece_mask) == 8'd0);

endmodule
