// Control outputs of the top and of a lane after reset, from an all-unknown start
`timescale 1ns/1ps

module reset_x_tb;

  localparam int CHECK_CYCLES = 200;

  logic        clk_enc = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        enc_rst_n = 1'bx;
  logic        cfg_rst_n = 1'bx;
  logic [63:0] s_axis_tdata = 'x;
  logic [2:0]  s_axis_tuser = 'x;
  logic        s_axis_tvalid = 1'bx;
  logic        s_axis_tlast = 1'bx;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic [7:0]  m_axis_tkeep;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready = 1'bx;
  logic        cfg_req = 1'bx;
  logic        cfg_we = 1'bx;
  logic [9:0]  cfg_addr = 'x;
  logic [31:0] cfg_wdata = 'x;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        enc_pwr_good = 1'bx;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [23:0] scan_in = 'x;
  logic [23:0] scan_out;

  always #0.5 clk_enc = ~clk_enc;

  initial begin
    #0.3;
    forever #2.5 clk_cfg = ~clk_cfg;
  end

  jenc dut (.*);

  // Lane alone, as hardened
  logic        lane_rst_n = 1'bx;
  logic        coef_valid = 1'bx;
  logic [63:0] coef_data = 'x;
  logic [2:0]  coef_user = 'x;
  logic        coef_last = 1'bx;
  logic        coef_ready;
  logic        tbl_we = 1'bx;
  logic [8:0]  tbl_addr = 'x;
  logic [63:0] tbl_wdata = 'x;
  logic        rd_req = 1'bx;
  logic [8:0]  rd_addr = 'x;
  logic [63:0] rd_data;
  logic        ivl_release = 1'bx;
  logic        ivl_done;
  logic [11:0] ivl_bytes;
  logic        ivl_last;
  logic        lane_idle;
  logic        lane_error;
  logic [4:0]  lane_scan_out;

  jenc_lane lane (
    .clk_enc     (clk_enc),
    .rst_n       (lane_rst_n),
    .coef_valid  (coef_valid),
    .coef_data   (coef_data),
    .coef_user   (coef_user),
    .coef_last   (coef_last),
    .coef_ready  (coef_ready),
    .tbl_we      (tbl_we),
    .tbl_addr    (tbl_addr),
    .tbl_wdata   (tbl_wdata),
    .rd_req      (rd_req),
    .rd_addr     (rd_addr),
    .rd_data     (rd_data),
    .ivl_release (ivl_release),
    .ivl_done    (ivl_done),
    .ivl_bytes   (ivl_bytes),
    .ivl_last    (ivl_last),
    .lane_idle   (lane_idle),
    .lane_error  (lane_error),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (5'bxxxxx),
    .scan_out    (lane_scan_out)
  );

  int failures = 0;
  bit checking = 1'b0;
  int unknown_cycles [string];

  task automatic expect_known(input string name, input logic [63:0] value);
    if ($isunknown(value)) begin
      failures++;
      if (!unknown_cycles.exists(name)) begin
        unknown_cycles[name] = 0;
        $error("%0t: %s is unknown after reset (%h)", $time, name, value);
      end
      unknown_cycles[name]++;
    end
  endtask

  always @(negedge clk_enc) begin
    if (checking) begin
      expect_known("s_axis_tready", 64'(s_axis_tready));
      expect_known("m_axis_tvalid", 64'(m_axis_tvalid));
      expect_known("m_axis_tlast", 64'(m_axis_tlast));
      expect_known("cfg_ack", 64'(cfg_ack));
      expect_known("lane coef_ready", 64'(coef_ready));
      expect_known("lane ivl_done", 64'(ivl_done));
      expect_known("lane ivl_last", 64'(ivl_last));
      expect_known("lane lane_idle", 64'(lane_idle));
      expect_known("lane lane_error", 64'(lane_error));
      expect_known("lane rd_data", rd_data);
    end
  end

  // Resets at their minimum length, 50 ns, together. Valid and request inputs stay unknown for the first half
  // of the reset and are idle by its end, data inputs stay unknown throughout. The lane gets the 16 cycles of
  // reset that the power control gives it.
  // Assertions wait until the resets have reached every register, since before that nothing is defined.
  initial begin
    $assertoff(0, dut, lane);
    #3;
    enc_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    lane_rst_n = 1'b0;
    #25;
    $asserton(0, dut, lane);
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b1;
    cfg_req = 1'b0;
    enc_pwr_good = 1'b0;
    coef_valid = 1'b0;
    tbl_we = 1'b0;
    rd_req = 1'b0;
    ivl_release = 1'b0;
    #25;
    enc_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    lane_rst_n = 1'b1;
    @(posedge clk_cfg);
    @(posedge clk_cfg);
    @(posedge clk_cfg);
    @(negedge clk_enc);
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(negedge clk_enc);
    checking = 1'b0;
    if (failures == 0) begin
      $display("control outputs of the top and the lane known for %0d cycles after reset", CHECK_CYCLES);
      $display("RESET X PASS");
    end else begin
      foreach (unknown_cycles[name]) begin
        $display("%s unknown in %0d of %0d cycles", name, unknown_cycles[name], CHECK_CYCLES);
      end
      $display("RESET X FAIL");
    end
    $finish;
  end

endmodule
