// Interval merger: takes the lanes' completed intervals in interval order (lane 0 after every frame end,
// else the next lane), reads their chunks into a return buffer and passes them, with an RST marker after
// every interval but a frame's last, to the stuffing compaction and on to the output FIFO.
// A read is issued only while the return buffer has a slot for it, because its data comes back exactly
// 7 cycles after the request register with no flow control. Stuffing growth is absorbed behind the buffer.
module jenc_merger (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             pwr_good,
  input  logic             lanes_down,

  // Lane events and read data (after boundary and repeater registers)
  input  logic [3:0]       ivl_done,
  input  logic [3:0][11:0] ivl_bytes,
  input  logic [3:0]       ivl_last,
  input  logic [63:0]      rd_data,

  // Lane reads
  output logic [3:0]       rd_req,
  output logic [8:0]       rd_addr,
  output logic [3:0]       ivl_release,

  // Output stream
  output logic [63:0]      m_axis_tdata,
  output logic [7:0]       m_axis_tkeep,
  output logic             m_axis_tvalid,
  output logic             m_axis_tlast,
  input  logic             m_axis_tready,

  // Status
  output logic             merger_idle,
  output logic             frame_sent
);

  localparam int SLOTS = 12;
  localparam int READ_LATENCY = 7;

  // Lane work cleared on the way down
  // Everything here but the output FIFO stands for intervals inside the lanes, which their reset on the way
  // down drops. It is held in reset with them, long enough for the reads and events that left a lane before
  // its clamps closed to arrive and be dropped. The FIFO keeps its words, so they still leave, and a frame
  // cut this way has no tlast.
  logic work_rst_n;

  assign work_rst_n = rst_n & ~lanes_down;

  // Event queues, two per lane, head in entry 0
  logic [3:0][1:0][11:0] queue_bytes;
  logic [3:0][1:0]       queue_last;
  logic [3:0][1:0]       queue_used;
  logic [3:0]            queue_pop;

  always_ff @(posedge clk) begin
    if (!work_rst_n) begin
      queue_used <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        queue_used[k] <= queue_used[k] + {1'b0, ivl_done[k]} - {1'b0, queue_pop[k]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!work_rst_n) begin
      queue_bytes <= '0;
      queue_last <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (ivl_done[k] && queue_used[k] - {1'b0, queue_pop[k]} == 2'd0) begin
          queue_bytes[k][0] <= ivl_bytes[k];
          queue_last[k][0] <= ivl_last[k];
        end else if (queue_pop[k]) begin
          queue_bytes[k][0] <= queue_bytes[k][1];
          queue_last[k][0] <= queue_last[k][1];
        end
        if (ivl_done[k]) begin
          queue_bytes[k][1] <= ivl_bytes[k];
          queue_last[k][1] <= ivl_last[k];
        end
      end
    end
  end

  // Interval sequence
  logic [1:0]  next_lane;
  logic        active;
  logic [1:0]  active_lane;
  logic        active_last;
  logic        active_empty;
  logic [8:0]  chunk;
  logic [8:0]  final_chunk;
  logic [3:0]  tail_count;
  logic        start;
  logic [11:0] start_bytes;
  logic        issue;
  logic        issue_final;
  logic [3:0]  slots_used;
  logic [3:0]  alloc_slot;
  logic        pop;

  assign start = !active && queue_used[next_lane] != 2'd0;
  assign start_bytes = queue_bytes[next_lane][0];
  assign issue = active && slots_used != 4'(SLOTS);
  assign issue_final = issue && (active_empty || chunk == final_chunk);

  always_comb begin
    queue_pop = '0;
    queue_pop[next_lane] = start;
  end

  always_ff @(posedge clk) begin
    if (!work_rst_n) begin
      next_lane <= 2'd0;
      active <= 1'b0;
    end else begin
      if (start) begin
        active <= 1'b1;
      end else if (issue_final) begin
        active <= 1'b0;
        next_lane <= active_last ? 2'd0 : active_lane + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!work_rst_n) begin
      active_lane <= 2'd0;
      active_last <= 1'b0;
      active_empty <= 1'b0;
      final_chunk <= 9'd0;
      tail_count <= 4'd0;
      chunk <= 9'd0;
    end else if (start) begin
      active_lane <= next_lane;
      active_last <= queue_last[next_lane][0];
      active_empty <= start_bytes == 12'd0;
      final_chunk <= 9'((start_bytes - 12'd1) >> 3);
      tail_count <= {start_bytes[2:0] == 3'd0, start_bytes[2:0]};
      chunk <= 9'd0;
    end else if (issue) begin
      chunk <= chunk + 9'd1;
    end
  end

  // Lane requests
  // The release leaves one cycle after the interval's last read, so the lane sees it after every read. Neither
  // leaves once power-good is lost, since the lane would already be in reset when it arrived.
  logic       release_due;
  logic [1:0] release_lane;

  always_ff @(posedge clk) begin
    if (!work_rst_n) begin
      rd_req <= '0;
      release_due <= 1'b0;
      ivl_release <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        rd_req[k] <= issue && !active_empty && active_lane == 2'(k) && pwr_good;
        ivl_release[k] <= release_due && release_lane == 2'(k) && pwr_good;
      end
      release_due <= issue_final;
    end
  end

  always_ff @(posedge clk) begin
    if (!work_rst_n) begin
      rd_addr <= 9'd0;
      release_lane <= 2'd0;
    end else begin
      if (issue) begin
        rd_addr <= chunk;
      end
      if (issue_final) begin
        release_lane <= active_lane;
      end
    end
  end

  // Return buffer slots
  logic [SLOTS-1:0][63:0] slot_data;
  logic [SLOTS-1:0][3:0]  slot_count;
  logic [SLOTS-1:0]       slot_end;
  logic [SLOTS-1:0]       slot_frame_end;
  logic [SLOTS-1:0]       slot_ready;
  logic [3:0]             head_slot;

  // Read return pipeline
  // Stage 0 lines up with rd_req; the captured data lines up with stage 7.
  logic [READ_LATENCY:0]      flight_valid;
  logic [READ_LATENCY:0][3:0] flight_slot;
  logic [63:0]                return_data;
  logic                       capture;
  logic [3:0]                 capture_slot;

  assign capture = flight_valid[READ_LATENCY];
  assign capture_slot = flight_slot[READ_LATENCY];

  always_ff @(posedge clk) begin
    return_data <= rd_data;
  end

  always_ff @(posedge clk) begin
    if (!work_rst_n) begin
      flight_valid <= '0;
    end else begin
      flight_valid <= {flight_valid[READ_LATENCY-1:0], issue && !active_empty};
    end
  end

  always_ff @(posedge clk) begin
    flight_slot <= {flight_slot[READ_LATENCY-1:0], alloc_slot};
  end

  always_ff @(posedge clk) begin
    if (!work_rst_n) begin
      alloc_slot <= '0;
      head_slot <= '0;
      slots_used <= '0;
      slot_ready <= '0;
    end else begin
      if (issue) begin
        alloc_slot <= alloc_slot == 4'(SLOTS - 1) ? 4'd0 : alloc_slot + 4'd1;
      end
      if (pop) begin
        head_slot <= head_slot == 4'(SLOTS - 1) ? 4'd0 : head_slot + 4'd1;
      end
      slots_used <= slots_used + {3'd0, issue} - {3'd0, pop};
      for (int s = 0; s < SLOTS; s++) begin
        if ((capture && capture_slot == 4'(s)) || (issue && active_empty && alloc_slot == 4'(s))) begin
          slot_ready[s] <= 1'b1;
        end else if (pop && head_slot == 4'(s)) begin
          slot_ready[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!work_rst_n) begin
      slot_count <= '0;
      slot_end <= '0;
      slot_frame_end <= '0;
      slot_data <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (issue && alloc_slot == 4'(s)) begin
          slot_count[s] <= active_empty ? 4'd0 : (chunk == final_chunk ? tail_count : 4'd8);
          slot_end[s] <= issue_final;
          slot_frame_end[s] <= issue_final && active_last;
        end
        if (capture && capture_slot == 4'(s)) begin
          slot_data[s] <= return_data;
        end
      end
    end
  end

  // Pieces to the stuffing compaction
  logic        piece_valid;
  logic        piece_ready;
  logic [63:0] piece_data;
  logic [3:0]  piece_count;
  logic [7:0]  piece_mask;
  logic [7:0]  piece_flags;
  logic        piece_frame_end;
  logic        marker_due;
  logic [2:0]  marker_index;
  logic        piece_load;

  logic [63:0] head_data;
  logic [3:0]  head_count;
  logic        head_ready;
  logic        head_end;
  logic        head_frame_end;
  logic [7:0]  head_mask;
  logic [7:0]  head_flags;

  always_comb begin
    head_data = '0;
    head_count = '0;
    head_ready = 1'b0;
    head_end = 1'b0;
    head_frame_end = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (head_slot == 4'(s)) begin
        head_data = slot_data[s];
        head_count = slot_count[s];
        head_ready = slot_ready[s];
        head_end = slot_end[s];
        head_frame_end = slot_frame_end[s];
      end
    end
  end

  // Bytes that are kept and bytes that take a stuffed zero, set up here to shorten the stuffing cone
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      head_mask[i] = 4'(i) < head_count;
      head_flags[i] = head_mask[i] && head_data[8*i +: 8] == 8'hFF;
    end
  end

  assign piece_load = !piece_valid || piece_ready;
  assign pop = piece_load && !marker_due && head_ready;

  always_ff @(posedge clk) begin
    if (!work_rst_n) begin
      piece_valid <= 1'b0;
      marker_due <= 1'b0;
      marker_index <= 3'd0;
    end else if (piece_load) begin
      piece_valid <= marker_due || head_ready;
      if (marker_due) begin
        marker_due <= 1'b0;
        marker_index <= marker_index + 3'd1;
      end else if (pop) begin
        marker_due <= head_end && !head_frame_end;
        if (head_frame_end) begin
          marker_index <= 3'd0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!work_rst_n) begin
      piece_data <= '0;
      piece_count <= 4'd0;
      piece_mask <= 8'd0;
      piece_flags <= 8'd0;
      piece_frame_end <= 1'b0;
    end else if (piece_load && marker_due) begin
      piece_data <= {48'd0, 5'b11010, marker_index, 8'hFF};
      piece_count <= 4'd2;
      piece_mask <= 8'h03;
      piece_flags <= 8'h00;
      piece_frame_end <= 1'b0;
    end else if (pop) begin
      piece_data <= head_data;
      piece_count <= head_count;
      piece_mask <= head_mask;
      piece_flags <= head_flags;
      piece_frame_end <= head_frame_end;
    end
  end

  // Stuffing compaction
  logic        wr_valid;
  logic [63:0] wr_data;
  logic        wr_last;
  logic [3:0]  wr_count;
  logic        wr_room;
  logic        wr_last_room;
  logic        stuffer_busy;

  jenc_stuffer u_stuffer (
    .clk             (clk),
    .rst_n           (work_rst_n),
    .piece_valid     (piece_valid),
    .piece_ready     (piece_ready),
    .piece_data      (piece_data),
    .piece_count     (piece_count),
    .piece_mask      (piece_mask),
    .piece_flags     (piece_flags),
    .piece_frame_end (piece_frame_end),
    .wr_valid        (wr_valid),
    .wr_data         (wr_data),
    .wr_last         (wr_last),
    .wr_count        (wr_count),
    .wr_room         (wr_room),
    .wr_last_room    (wr_last_room),
    .busy            (stuffer_busy)
  );

  // Output FIFO
  logic fifo_empty;

  jenc_out_fifo u_out_fifo (
    .clk           (clk),
    .rst_n         (rst_n),
    .wr_valid      (wr_valid),
    .wr_data       (wr_data),
    .wr_last       (wr_last),
    .wr_count      (wr_count),
    .wr_room       (wr_room),
    .wr_last_room  (wr_last_room),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .fifo_empty    (fifo_empty),
    .frame_sent    (frame_sent)
  );

  // Idle
  always_ff @(posedge clk) begin
    if (!work_rst_n) begin
      merger_idle <= 1'b0;
    end else begin
      merger_idle <= queue_used == '0 && !active && !release_due && ivl_release == 4'd0 && slots_used == 4'd0
                     && !piece_valid && !marker_due && !stuffer_busy && fifo_empty;
    end
  end

  // Checks
  // A read whose request met a reset is never captured
  assert property (@(posedge clk) disable iff (work_rst_n !== 1'b1)
    capture == $past(|rd_req && work_rst_n, READ_LATENCY));
  assert property (@(posedge clk) disable iff (work_rst_n !== 1'b1) return_data != 64'd0 |-> capture);
  assert property (@(posedge clk) disable iff (work_rst_n !== 1'b1) capture |-> !slot_ready[capture_slot]);
  assert property (@(posedge clk) disable iff (work_rst_n !== 1'b1) slots_used <= 4'(SLOTS));
  assert property (@(posedge clk) disable iff (work_rst_n !== 1'b1) pop |-> slots_used != 4'd0);
  assert property (@(posedge clk) disable iff (work_rst_n !== 1'b1) $onehot0(rd_req) && $onehot0(ivl_release));
  for (genvar k = 0; k < 4; k++) begin : g_queue_check
    assert property (@(posedge clk) disable iff (work_rst_n !== 1'b1) ivl_done[k] |-> queue_used[k] != 2'd2 || queue_pop[k]);
  end

endmodule
