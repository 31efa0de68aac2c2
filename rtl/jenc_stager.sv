// Block stager
// Beats from the input buffer fill one of STAGE_BLOCKS block registers, sixteen beats a block, and the block's
// nonzero mask is built as they load. The scanner takes the blocks in load order and releases each one in the
// cycle it issues the block's last symbol. We refill a released register from the next cycle on, which is safe
// because the scanner's coefficient fetch for that last symbol reads the register before the first new beat lands.
module jenc_stager #(
  parameter int STAGE_BLOCKS = 2,
  localparam int SLOT_BITS = (STAGE_BLOCKS > 2) ? 2 : 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        beat_valid,
  output logic        beat_ready,
  input  logic [63:0] beat_data,
  input  logic [2:0]  beat_user,
  input  logic        beat_last,
  output logic        head_full,
  output logic [SLOT_BITS-1:0] head_slot,
  output logic [63:1] head_mask,
  output logic [1:0]  head_comp,
  output logic        head_first,
  output logic        head_last,
  output logic        head_frame,
  input  logic        head_release,
  input  logic [SLOT_BITS-1:0] fetch_slot,
  input  logic [5:0]  fetch_pos,
  output logic [11:0] fetch_coef,
  output logic        stager_idle
);

  // Block registers
  logic [11:0] coef_q [STAGE_BLOCKS][64];
  logic [63:1] mask_q [STAGE_BLOCKS];
  logic [1:0]  comp_q [STAGE_BLOCKS];
  logic        first_q [STAGE_BLOCKS];
  logic        last_q [STAGE_BLOCKS];
  logic        frame_q [STAGE_BLOCKS];
  logic [STAGE_BLOCKS-1:0] full_q;

  // Load side
  logic [SLOT_BITS-1:0] load_slot_q;
  logic [3:0] load_beat_q;
  logic       interval_start_q;
  logic [SLOT_BITS-1:0] read_slot_q;
  logic       accept;
  logic       block_loaded;

  logic load_full;

  always_comb begin
    load_full = 1'b1;
    for (int s = 0; s < STAGE_BLOCKS; s++) begin
      if (load_slot_q == SLOT_BITS'(s)) begin
        load_full = full_q[s];
      end
    end
  end

  assign beat_ready = !load_full;
  assign accept = beat_valid && beat_ready;
  assign block_loaded = accept && (load_beat_q == 4'd15);

  always_ff @(posedge clk) begin
    if (accept) begin
      for (int i = 0; i < 4; i++) begin
        coef_q[load_slot_q][{load_beat_q, 2'(i)}] <= beat_data[16*i +: 12];
        if ((load_beat_q != 4'd0) || (i != 0)) begin
          mask_q[load_slot_q][{load_beat_q, 2'(i)}] <= |beat_data[16*i +: 12];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept && (load_beat_q == 4'd0)) begin
      comp_q[load_slot_q] <= beat_user[2:1];
      first_q[load_slot_q] <= interval_start_q;
    end
    if (block_loaded) begin
      last_q[load_slot_q] <= beat_last;
      frame_q[load_slot_q] <= beat_user[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_slot_q <= '0;
      load_beat_q <= '0;
      interval_start_q <= 1'b1;
    end else if (accept) begin
      load_beat_q <= load_beat_q + 4'd1;
      interval_start_q <= beat_last;
      if (block_loaded) begin
        load_slot_q <= (load_slot_q == SLOT_BITS'(STAGE_BLOCKS - 1)) ? '0 : load_slot_q + 1'b1;
      end
    end
  end

  // Slot occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_q <= '0;
      read_slot_q <= '0;
    end else begin
      for (int s = 0; s < STAGE_BLOCKS; s++) begin
        if (block_loaded && (load_slot_q == SLOT_BITS'(s))) begin
          full_q[s] <= 1'b1;
        end else if (head_release && (read_slot_q == SLOT_BITS'(s))) begin
          full_q[s] <= 1'b0;
        end
      end
      if (head_release) begin
        read_slot_q <= (read_slot_q == SLOT_BITS'(STAGE_BLOCKS - 1)) ? '0 : read_slot_q + 1'b1;
      end
    end
  end

  // Head block and coefficient fetch
  always_comb begin
    head_full = 1'b0;
    head_mask = '0;
    head_comp = '0;
    head_first = 1'b0;
    head_last = 1'b0;
    head_frame = 1'b0;
    fetch_coef = '0;
    for (int s = 0; s < STAGE_BLOCKS; s++) begin
      if (read_slot_q == SLOT_BITS'(s)) begin
        head_full = full_q[s];
        head_mask = mask_q[s];
        head_comp = comp_q[s];
        head_first = first_q[s];
        head_last = last_q[s];
        head_frame = frame_q[s];
      end
      if (fetch_slot == SLOT_BITS'(s)) begin
        fetch_coef = coef_q[s][fetch_pos];
      end
    end
  end

  assign head_slot = read_slot_q;

  assign stager_idle = (full_q == '0) && (load_beat_q == 4'd0);

  // Release only a loaded block, and never load into a held one
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) head_release |-> head_full);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) block_loaded |-> !load_full);

endmodule
