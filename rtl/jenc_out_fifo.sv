// Output FIFO: 512 words in two single-port banks, word address parity picks the bank.
// A written word sits one cycle in the write register and then goes to its bank, which it wins over a read,
// so no word ever waits for a partner. Reads go one word a cycle in address order into a four-word output
// queue, and a frame-end queue beside the banks marks the word that carries tlast and a short tkeep.
module jenc_out_fifo (
  input  logic        clk,
  input  logic        rst_n,

  // Write side
  input  logic        wr_valid,
  input  logic [63:0] wr_data,
  input  logic        wr_last,
  input  logic [3:0]  wr_count,
  output logic        wr_room,
  output logic        wr_last_room,

  // Output stream
  output logic [63:0] m_axis_tdata,
  output logic [7:0]  m_axis_tkeep,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  // Status
  output logic        fifo_empty,
  output logic        frame_sent
);

  localparam int QUEUE_DEPTH = 4;
  localparam int END_DEPTH = 4;

  // Write register
  logic [9:0]  wr_ptr;
  logic        wb_valid;
  logic [63:0] wb_data;
  logic [8:0]  wb_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr <= '0;
      wb_valid <= 1'b0;
    end else begin
      wb_valid <= wr_valid;
      if (wr_valid) begin
        wr_ptr <= wr_ptr + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_data <= 64'd0;
      wb_addr <= 9'd0;
    end else if (wr_valid) begin
      wb_data <= wr_data;
      wb_addr <= wr_ptr[8:0];
    end
  end

  // Frame-end queue
  logic [END_DEPTH-1:0][9:0] end_addr;
  logic [END_DEPTH-1:0][3:0] end_count;
  logic [2:0]                end_used;
  logic                      end_push;
  logic                      end_pop;
  logic [2:0]                end_slot;

  assign wr_last_room = end_used != 3'(END_DEPTH);
  assign end_push = wr_valid && wr_last;
  assign end_slot = end_used - {2'b00, end_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_used <= '0;
    end else begin
      end_used <= end_used + {2'b00, end_push} - {2'b00, end_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_addr <= '0;
      end_count <= '0;
    end else begin
      for (int i = 0; i < END_DEPTH; i++) begin
        if (end_push && end_slot == 3'(i)) begin
          end_addr[i] <= wr_ptr;
          end_count[i] <= wr_count;
        end else if (end_pop && i < END_DEPTH - 1) begin
          end_addr[i] <= end_addr[i+1];
          end_count[i] <= end_count[i+1];
        end
      end
    end
  end

  // Bank reads
  logic [9:0] used;
  logic [9:0] rd_ptr;
  logic [2:0] pending;
  logic       read;
  logic       read_bank;
  logic       write_bank;
  logic [7:0] row_even;
  logic [7:0] row_odd;
  logic       take;

  assign write_bank = wb_addr[0];
  assign read_bank = rd_ptr[0];
  assign read = (used > {9'd0, wb_valid}) && (pending != 3'(QUEUE_DEPTH)) && !(wb_valid && write_bank == read_bank);
  assign wr_room = !used[9];
  assign take = m_axis_tvalid && m_axis_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
      rd_ptr <= '0;
      pending <= '0;
    end else begin
      used <= used + {9'd0, wr_valid} - {9'd0, read};
      pending <= pending + {2'b00, read} - {2'b00, take};
      if (read) begin
        rd_ptr <= rd_ptr + 10'd1;
      end
    end
  end

  // Bank start-up
  // The macro outputs and landing registers can take no reset, so we write zeros to row 0 of both banks
  // during reset and read that row back in the first cycle after it, when the banks are always idle.
  logic init_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_read <= 1'b1;
    end else begin
      init_read <= 1'b0;
    end
  end

  // Banks
  logic        bank0_ce;
  logic        bank0_we;
  logic [7:0]  bank0_addr;
  logic [63:0] bank0_rdata;
  logic        bank1_ce;
  logic        bank1_we;
  logic [7:0]  bank1_addr;
  logic [63:0] bank1_rdata;

  assign row_even = wb_valid && !write_bank ? wb_addr[8:1] : rd_ptr[8:1];
  assign row_odd = wb_valid && write_bank ? wb_addr[8:1] : rd_ptr[8:1];
  assign bank0_we = (wb_valid && !write_bank) || !rst_n;
  assign bank1_we = (wb_valid && write_bank) || !rst_n;
  assign bank0_ce = bank0_we || (read && !read_bank) || init_read;
  assign bank1_ce = bank1_we || (read && read_bank) || init_read;
  assign bank0_addr = row_even;
  assign bank1_addr = row_odd;

  // The banks' clock gates open on their own ce, which comes from registered state only, so m_axis_tready never
  // reaches a gate's enable.
  jenc_gated_ram_256x64 u_fifo_bank0 (
    .clk      (clk),
    .clock_en (bank0_ce),
    .ce       (bank0_ce),
    .we       (bank0_we),
    .addr     (bank0_addr),
    .wdata    (wb_data),
    .rdata    (bank0_rdata)
  );

  jenc_gated_ram_256x64 u_fifo_bank1 (
    .clk      (clk),
    .clock_en (bank1_ce),
    .ce       (bank1_ce),
    .we       (bank1_we),
    .addr     (bank1_addr),
    .wdata    (wb_data),
    .rdata    (bank1_rdata)
  );

  // Landing registers
  // The macro output is registered with no enable and no mux in front, and used only in the cycle after the read.
  logic [63:0] land_even;
  logic [63:0] land_odd;
  logic        read_q;
  logic        read_bank_q;
  logic        land_valid;
  logic        land_bank;
  logic [9:0]  land_ptr;

  always_ff @(posedge clk) begin
    land_even <= bank0_rdata;
    land_odd <= bank1_rdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      read_bank_q <= 1'b0;
      land_valid <= 1'b0;
      land_bank <= 1'b0;
      land_ptr <= '0;
    end else begin
      read_q <= read;
      read_bank_q <= read_bank;
      land_valid <= read_q;
      land_bank <= read_bank_q;
      if (land_valid) begin
        land_ptr <= land_ptr + 10'd1;
      end
    end
  end

  // Frame-end tag
  logic [63:0] land_data;
  logic        land_last;
  logic [7:0]  land_keep;

  assign land_data = land_bank ? land_odd : land_even;
  assign land_last = end_used != 3'd0 && end_addr[0] == land_ptr;
  assign end_pop = land_valid && land_last;

  always_comb begin
    land_keep = 8'hFF;
    if (land_last) begin
      land_keep = 8'hFF >> (4'd8 - end_count[0]);
    end
  end

  // Output queue, head in entry 0
  logic [QUEUE_DEPTH-1:0]        queue_valid;
  logic [QUEUE_DEPTH-1:0][63:0]  queue_data;
  logic [QUEUE_DEPTH-1:0][7:0]   queue_keep;
  logic [QUEUE_DEPTH-1:0]        queue_last;
  logic [2:0]                    queue_used;
  logic [2:0]                    queue_slot;

  assign queue_slot = queue_used - {2'b00, take};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue_used <= '0;
    end else begin
      queue_used <= queue_used + {2'b00, land_valid} - {2'b00, take};
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (land_valid && queue_slot == 3'(i)) begin
          queue_valid[i] <= 1'b1;
        end else if (take) begin
          queue_valid[i] <= i < QUEUE_DEPTH - 1 ? queue_valid[i+1] : 1'b0;
        end
      end
    end
  end

  // A take shifts the entry behind the head forward even when that entry was never loaded, so every entry
  // is reset to keep the output word known after the queue runs empty.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_data <= '0;
      queue_keep <= '0;
      queue_last <= '0;
    end else begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (land_valid && queue_slot == 3'(i)) begin
          queue_data[i] <= land_data;
          queue_keep[i] <= land_keep;
          queue_last[i] <= land_last;
        end else if (take && i < QUEUE_DEPTH - 1) begin
          queue_data[i] <= queue_data[i+1];
          queue_keep[i] <= queue_keep[i+1];
          queue_last[i] <= queue_last[i+1];
        end
      end
    end
  end

  // The port closes in the first cycle of reset, as the distributor's tready does
  assign m_axis_tvalid = queue_valid[0] & rst_n;
  assign m_axis_tdata = queue_data[0];
  assign m_axis_tkeep = queue_keep[0];
  assign m_axis_tlast = queue_last[0];

  // Status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_sent <= 1'b0;
    end else begin
      frame_sent <= take && m_axis_tlast;
    end
  end

  assign fifo_empty = used == 10'd0 && pending == 3'd0;

  // Checks
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) wr_valid |-> wr_room);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) wr_valid && wr_last |-> wr_last_room);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) wr_valid && wr_last |-> wr_count != 4'd0 && wr_count <= 4'd8);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) used <= 10'd512);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) read |-> used != 10'd0);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) land_valid |-> queue_slot < 3'(QUEUE_DEPTH));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pending <= 3'(QUEUE_DEPTH));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) rd_ptr - land_ptr <= 10'd2 && wr_ptr - rd_ptr == used);

endmodule
