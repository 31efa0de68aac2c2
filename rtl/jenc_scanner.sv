// Block scanner
// Issues one symbol a cycle from the head block: its DC difference first, then each nonzero AC coefficient with
// ZRL for runs over 15, and EOB when the last nonzero lies before position 63. The search loop keeps only two
// 64-bit masks, the nonzero positions not yet coded and the positions below the current one plus 16, so that the
// next nonzero and the ZRL test are a prefix OR and a wide NOR. Positions, runs, the coefficient fetch and the DC
// difference follow in two pipeline stages.
module jenc_scanner #(
  parameter int STAGE_BLOCKS = 2,
  localparam int SLOT_BITS = (STAGE_BLOCKS > 2) ? 2 : 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        head_full,
  input  logic [SLOT_BITS-1:0] head_slot,
  input  logic [63:1] head_mask,
  input  logic [1:0]  head_comp,
  input  logic        head_first,
  input  logic        head_last,
  input  logic        head_frame,
  output logic        head_release,
  input  logic        bank_available,
  output logic        bank_claim,
  output logic [SLOT_BITS-1:0] fetch_slot,
  output logic [5:0]  fetch_pos,
  input  logic [11:0] fetch_coef,
  output logic        sym_valid,
  output logic        sym_dc,
  output logic [3:0]  sym_run,
  output logic [12:0] sym_value,
  output logic        sym_chroma,
  output logic        sym_last,
  output logic        sym_frame,
  output logic        scanner_idle
);

  // Search state
  logic        busy_q;
  logic        gap_q;
  logic [63:0] pending_q;
  logic [63:0] window_q;
  logic [SLOT_BITS-1:0] block_slot_q;
  logic [1:0]  block_comp_q;
  logic        block_last_q;
  logic        block_frame_q;

  logic [63:0] lower_nonzero [7];
  logic [63:0] lowest;
  logic        none_left;
  logic        zero_run;
  logic        block_done;
  logic        start;
  logic [5:0]  lowest_pos;

  // Positions below each bit that still hold a nonzero
  always_comb begin
    lower_nonzero[0] = {pending_q[62:0], 1'b0};
    for (int k = 0; k < 6; k++) begin
      lower_nonzero[k+1] = lower_nonzero[k] | (lower_nonzero[k] << (1 << k));
    end
  end

  assign lowest = pending_q & ~lower_nonzero[6];
  assign none_left = (pending_q == '0);
  assign zero_run = !none_left && ((pending_q & window_q) == '0);
  assign block_done = busy_q && (none_left || (!zero_run && lowest[63]));

  // One blank cycle after an interval keeps its last word and end event ahead of the next interval's writes
  assign start = !busy_q && !gap_q && head_full && (!head_first || bank_available);

  assign head_release = block_done;
  assign bank_claim = start && head_first;

  always_comb begin
    lowest_pos = '0;
    for (int i = 0; i < 64; i++) begin
      if (lowest[i]) begin
        lowest_pos = lowest_pos | 6'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      gap_q <= 1'b0;
    end else begin
      gap_q <= block_done && block_last_q;
      if (start) begin
        busy_q <= 1'b1;
      end else if (block_done) begin
        busy_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pending_q <= {head_mask, 1'b0};
      window_q <= 64'h1_FFFF;
      block_slot_q <= head_slot;
      block_comp_q <= head_comp;
      block_last_q <= head_last;
      block_frame_q <= head_frame;
    end else if (busy_q && zero_run) begin
      window_q <= {window_q[47:0], 16'hFFFF};
    end else if (busy_q) begin
      pending_q <= pending_q & ~lowest;
      window_q <= {~lower_nonzero[6][47:0], 16'hFFFF};
    end
  end

  // Issued symbol
  logic       issue_valid_q;
  logic       issue_dc_q;
  logic       issue_zrl_q;
  logic       issue_eob_q;
  logic [5:0] issue_pos_q;
  logic [SLOT_BITS-1:0] issue_slot_q;
  logic [1:0] issue_comp_q;
  logic       issue_first_q;
  logic       issue_last_q;
  logic       issue_frame_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid_q <= 1'b0;
    end else begin
      issue_valid_q <= start || busy_q;
    end
  end

  always_ff @(posedge clk) begin
    issue_dc_q <= start;
    issue_zrl_q <= !start && zero_run;
    issue_eob_q <= !start && none_left;
    issue_pos_q <= start ? 6'd0 : lowest_pos;
    issue_slot_q <= start ? head_slot : block_slot_q;
    issue_comp_q <= start ? head_comp : block_comp_q;
    issue_first_q <= start && head_first;
    issue_last_q <= block_done && block_last_q;
    issue_frame_q <= block_frame_q;
  end

  // Run length and coefficient fetch
  logic [5:0]  next_pos_q;
  logic [5:0]  run;
  logic        fetch_valid_q;
  logic        fetch_dc_q;
  logic [3:0]  fetch_run_q;
  logic [11:0] fetch_coef_q;
  logic [1:0]  fetch_comp_q;
  logic        fetch_first_q;
  logic        fetch_last_q;
  logic        fetch_frame_q;

  assign fetch_slot = issue_slot_q;
  assign fetch_pos = issue_pos_q;
  assign run = issue_pos_q - next_pos_q;

  always_ff @(posedge clk) begin
    if (issue_valid_q) begin
      if (issue_dc_q) begin
        next_pos_q <= 6'd1;
      end else if (issue_zrl_q) begin
        next_pos_q <= next_pos_q + 6'd16;
      end else begin
        next_pos_q <= issue_pos_q + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid_q <= 1'b0;
    end else begin
      fetch_valid_q <= issue_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    fetch_dc_q <= issue_dc_q;
    if (issue_zrl_q) begin
      fetch_run_q <= 4'd15;
    end else if (issue_eob_q || issue_dc_q) begin
      fetch_run_q <= 4'd0;
    end else begin
      fetch_run_q <= run[3:0];
    end
    fetch_coef_q <= (issue_zrl_q || issue_eob_q) ? 12'd0 : fetch_coef;
    fetch_comp_q <= issue_comp_q;
    fetch_first_q <= issue_first_q;
    fetch_last_q <= issue_last_q;
    fetch_frame_q <= issue_frame_q;
  end

  // DC difference against the component's predictor; component 3 codes as Cr
  logic [11:0] predictor_q [3];
  logic [1:0]  predictor_index;
  logic [11:0] predicted;
  logic [12:0] predictor;
  logic [12:0] coef_wide;

  assign predictor_index = fetch_comp_q[1] ? 2'd2 : fetch_comp_q;

  always_comb begin
    predicted = '0;
    for (int c = 0; c < 3; c++) begin
      if (predictor_index == 2'(c)) begin
        predicted = predictor_q[c];
      end
    end
  end

  assign predictor = fetch_first_q ? 13'd0 : {predicted[11], predicted};
  assign coef_wide = {fetch_coef_q[11], fetch_coef_q};

  always_ff @(posedge clk) begin
    if (fetch_valid_q && fetch_dc_q) begin
      for (int c = 0; c < 3; c++) begin
        if (predictor_index == 2'(c)) begin
          predictor_q[c] <= fetch_coef_q;
        end else if (fetch_first_q) begin
          predictor_q[c] <= 12'd0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
    end else begin
      sym_valid <= fetch_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    sym_dc <= fetch_dc_q;
    sym_run <= fetch_run_q;
    sym_value <= fetch_dc_q ? coef_wide - predictor : coef_wide;
    sym_chroma <= (fetch_comp_q != 2'd0);
    sym_last <= fetch_last_q;
    sym_frame <= fetch_frame_q;
  end

  assign scanner_idle = !busy_q && !issue_valid_q && !fetch_valid_q && !sym_valid;

  // A new interval starts only with a bank to code into
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) bank_claim |-> bank_available);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) issue_valid_q && !issue_dc_q && !issue_zrl_q && !issue_eob_q |-> run < 6'd16);

endmodule
