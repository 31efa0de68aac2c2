// Coded-interval banks and read port. Two single-port banks are used in turn:
// the scanner claims the next bank at an interval's start, the packer fills the
// oldest claimed bank and marks it full at the interval's end, and the merger
// reads the oldest full bank until it releases it. A read and a release are
// taken in the order they arrive, so reads after a release see the next bank.
module jenc_lane_banks (
  input  logic         clk,
  input  logic         rst_n,
  output logic         bank_available,
  input  logic         bank_claim,
  input  logic         word_we,
  input  logic [7:0]   word_addr,
  input  logic [127:0] word_data,
  input  logic         ivl_end,
  input  logic [11:0]  ivl_end_bytes,
  input  logic         ivl_end_last,
  input  logic         rd_req,
  input  logic [8:0]   rd_addr,
  input  logic         ivl_release,
  output logic [63:0]  rd_data,
  output logic         ivl_done,
  output logic [11:0]  ivl_bytes,
  output logic         ivl_last,
  output logic         rd_returning,
  output logic         banks_empty,
  output logic         read_busy
);

  // Bank states and the three turn pointers
  logic [1:0] claimed;
  logic [1:0] full;
  logic       claim_bank;
  logic       write_bank;
  logic       read_bank;

  assign bank_available = !claimed[claim_bank] && !full[claim_bank];
  assign banks_empty = (claimed == 2'b00) && (full == 2'b00);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claimed <= '0;
      full <= '0;
      claim_bank <= 1'b0;
      write_bank <= 1'b0;
      read_bank <= 1'b0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (bank_claim && claim_bank == k[0]) begin
          claimed[k] <= 1'b1;
        end
        if (ivl_end && write_bank == k[0]) begin
          claimed[k] <= 1'b0;
          full[k] <= 1'b1;
        end
        if (ivl_release && read_bank == k[0]) begin
          full[k] <= 1'b0;
        end
      end
      if (bank_claim) begin
        claim_bank <= !claim_bank;
      end
      if (ivl_end) begin
        write_bank <= !write_bank;
      end
      if (ivl_release) begin
        read_bank <= !read_bank;
      end
    end
  end

  // Interval done event
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ivl_done <= 1'b0;
      ivl_bytes <= '0;
      ivl_last <= 1'b0;
    end else begin
      ivl_done <= ivl_end;
      ivl_bytes <= ivl_end ? ivl_end_bytes : 12'd0;
      ivl_last <= ivl_end && ivl_end_last;
    end
  end

  // Bank macros
  logic [1:0]   bank_write;
  logic [1:0]   bank_read;
  logic [7:0]   bank_addr [2];
  logic [127:0] bank_rdata [2];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      bank_write[k] = word_we && (write_bank == k[0]);
      bank_read[k] = rd_req && (read_bank == k[0]);
      bank_addr[k] = bank_write[k] ? word_addr : rd_addr[8:1];
    end
  end

  jenc_ram_256x128 u_bank0 (
    .clk      (clk),
    .clock_en (bank_write[0] || bank_read[0]),
    .ce       (bank_write[0] || bank_read[0]),
    .we       (bank_write[0]),
    .addr     (bank_addr[0]),
    .wdata    (word_data),
    .rdata    (bank_rdata[0])
  );

  jenc_ram_256x128 u_bank1 (
    .clk      (clk),
    .clock_en (bank_write[1] || bank_read[1]),
    .ce       (bank_write[1] || bank_read[1]),
    .we       (bank_write[1]),
    .addr     (bank_addr[1]),
    .wdata    (word_data),
    .rdata    (bank_rdata[1])
  );

  // Read return
  // A bank's output is captured in the cycle after its read, with nothing in
  // front of the flops but the clock gate on their enable, and the bank and
  // half are chosen after them. That choice drives rd_data directly, because a
  // further register would make the read four cycles long instead of three.
  logic         read_valid;
  logic         read_from;
  logic         read_half;
  logic [127:0] capture [2];
  logic [3:0]   return_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_from <= 1'b0;
      read_half <= 1'b0;
      return_select <= '0;
    end else begin
      read_valid <= rd_req;
      read_from <= read_bank;
      read_half <= rd_addr[0];
      return_select[0] <= read_valid && !read_from && !read_half;
      return_select[1] <= read_valid && !read_from && read_half;
      return_select[2] <= read_valid && read_from && !read_half;
      return_select[3] <= read_valid && read_from && read_half;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid && !read_from) begin
      capture[0] <= bank_rdata[0];
    end
    if (read_valid && read_from) begin
      capture[1] <= bank_rdata[1];
    end
  end

  assign rd_data = ({64{return_select[0]}} & capture[0][63:0])
                 | ({64{return_select[1]}} & capture[0][127:64])
                 | ({64{return_select[2]}} & capture[1][63:0])
                 | ({64{return_select[3]}} & capture[1][127:64]);

  assign rd_returning = (return_select != 4'd0);
  assign read_busy = rd_req || read_valid || rd_returning;

  // Protocol checks
  claim_when_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) bank_claim |-> bank_available);
  write_when_claimed: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) word_we |-> claimed[write_bank]);
  end_when_claimed: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) ivl_end |-> claimed[write_bank]);
  read_when_full: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) rd_req |-> full[read_bank]);
  release_when_full: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) ivl_release |-> full[read_bank]);
  no_collision: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (bank_write & bank_read) == 2'b00);

endmodule
