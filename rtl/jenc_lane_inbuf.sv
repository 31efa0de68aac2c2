// Lane input buffer: a 128-entry FIFO of beats in the register file, with a
// small prefetch queue of flops in front of the coding pipeline so that a beat
// can leave every cycle. The spare top nibble of coefficient slot 0 carries the
// beat's user and last bits, so the whole beat fits in one 64-bit word and the
// coefficients reach the stager with their ignored nibbles cleared. The credit
// to the distributor is high while at least 16 entries are free.
module jenc_lane_inbuf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic [2:0]  in_user,
  input  logic        in_last,
  output logic        coef_ready,
  output logic        beat_valid,
  input  logic        beat_ready,
  output logic [63:0] beat_data,
  output logic [2:0]  beat_user,
  output logic        beat_last,
  output logic        inbuf_empty
);

  localparam int DEPTH = 128;
  localparam int CREDIT_MARGIN = 16;
  localparam int PREFETCH_DEPTH = 3;

  // Coefficient bits, without the four ignored bits of each slot
  localparam logic [63:0] COEF_MASK = 64'h0FFF_0FFF_0FFF_0FFF;

  logic [6:0]  write_ptr;
  logic [6:0]  read_ptr;
  logic [7:0]  stored;
  logic [7:0]  stored_next;
  logic        issue;
  logic [63:0] write_word;
  logic [63:0] sram_rdata;

  logic        read_pending;
  logic        capture_valid;
  logic [63:0] capture_word;

  logic [63:0] queue [PREFETCH_DEPTH];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [1:0]  queue_count;
  logic [2:0]  prefetch_total;
  logic        take_direct;
  logic        queue_push;
  logic        queue_pop;
  logic [63:0] head_word;

  // Storage word
  assign write_word = (in_data & COEF_MASK) | {48'd0, in_last, in_user, 12'd0};

  jenc_regfile_128x64 u_regfile (
    .clk       (clk),
    .wclock_en (in_valid),
    .rclock_en (issue),
    .wen       (in_valid),
    .waddr     (write_ptr),
    .wdata     (write_word),
    .ren       (issue),
    .raddr     (read_ptr),
    .rdata     (sram_rdata)
  );

  // Prefetch issue
  // Reads are issued only while everything already in flight fits in the
  // queue, so the stager's ready never reaches the register file pins.
  assign prefetch_total = {1'b0, queue_count} + {2'b00, read_pending} + {2'b00, capture_valid};
  assign issue = (stored != 8'd0) && (prefetch_total < 3'(PREFETCH_DEPTH));
  assign stored_next = stored + {7'd0, in_valid} - {7'd0, issue};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      stored <= '0;
      coef_ready <= 1'b0;
    end else begin
      if (in_valid) begin
        write_ptr <= write_ptr + 7'd1;
      end
      if (issue) begin
        read_ptr <= read_ptr + 7'd1;
      end
      stored <= stored_next;
      coef_ready <= (stored_next <= 8'(DEPTH - CREDIT_MARGIN));
    end
  end

  // Read data capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      read_pending <= issue;
      capture_valid <= read_pending;
    end
  end

  // Loaded every cycle: nothing may sit between the macro output and this flop
  always_ff @(posedge clk) begin
    capture_word <= sram_rdata;
  end

  // Prefetch queue
  assign take_direct = capture_valid && (queue_count == 2'd0) && beat_ready;
  assign queue_push = capture_valid && !take_direct;
  assign queue_pop = beat_ready && (queue_count != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_tail <= (queue_tail == 2'(PREFETCH_DEPTH - 1)) ? 2'd0 : queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= (queue_head == 2'(PREFETCH_DEPTH - 1)) ? 2'd0 : queue_head + 2'd1;
      end
      queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[queue_tail] <= capture_word;
    end
  end

  // Beat stream
  assign head_word = (queue_count != 2'd0) ? queue[queue_head] : capture_word;
  assign beat_valid = capture_valid || (queue_count != 2'd0);
  assign beat_data = head_word & COEF_MASK;
  assign beat_user = head_word[14:12];
  assign beat_last = head_word[15];

  assign inbuf_empty = (stored == 8'd0) && !read_pending && !capture_valid && (queue_count == 2'd0);

  // Overflow and queue bounds
  no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) in_valid |-> (stored != 8'(DEPTH)));
  queue_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(queue_push && !queue_pop && queue_count == 2'(PREFETCH_DEPTH)));

endmodule
