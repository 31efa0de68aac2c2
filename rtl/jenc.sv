// Encoder top: four lanes, their boundaries, the distributor, the merger, registers and power control
module jenc (
  input  logic        clk_enc,
  input  logic        enc_rst_n,
  input  logic        clk_cfg,
  input  logic        cfg_rst_n,
  input  logic [63:0] s_axis_tdata,
  input  logic [2:0]  s_axis_tuser,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic [7:0]  m_axis_tkeep,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        enc_pwr_good,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [23:0] scan_in,
  output logic [23:0] scan_out
);

  // Reset synchronizer
  logic enc_rst_sync;

  jenc_sync u_enc_rst_sync (
    .clk      (clk_enc),
    .async_in (enc_rst_n),
    .sync_out (enc_rst_sync)
  );

  // Register port and register block
  // verilator lint_off UNUSEDSIGNAL
  // The register port keeps its own synchronized reset, and chains 20 to 23 are stitched by the flow.
  logic        cfg_rst_sync;
  logic [3:0]  top_scan_in;
  // verilator lint_on UNUSEDSIGNAL
  logic        acc_valid;
  logic        acc_we;
  logic [9:0]  acc_addr;
  logic [31:0] acc_wdata;
  logic [31:0] acc_rdata;
  logic        cfg_up_enc;
  logic        ctrl_enable;
  logic        ctrl_lane_power;
  logic        tables_valid;
  logic        tbl_we;
  logic [8:0]  tbl_addr;
  logic [63:0] tbl_wdata;
  logic        status_idle;
  logic        err_ivl_start;
  logic        err_component;
  logic        err_tlast_block;
  logic        err_tlast_short;
  logic        err_code_length;
  logic        frame_sent;

  jenc_cfg_port u_cfg_port (
    .clk_cfg      (clk_cfg),
    .cfg_rst_n    (cfg_rst_n),
    .cfg_rst_sync (cfg_rst_sync),
    .cfg_req      (cfg_req),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .clk_enc      (clk_enc),
    .enc_rst_sync (enc_rst_sync),
    .acc_valid    (acc_valid),
    .acc_we       (acc_we),
    .acc_addr     (acc_addr),
    .acc_wdata    (acc_wdata),
    .acc_rdata    (acc_rdata),
    .cfg_up_enc   (cfg_up_enc)
  );

  // Power control
  logic       clamp_en;
  logic       lane_rst_n;
  logic [3:0] lane_clk_en;
  logic       lanes_on;
  logic       lanes_off;
  logic       lanes_down;
  logic       pwr_good_sync;
  logic       power_idle;
  logic       tables_invalidate;
  logic       power_lost;
  logic [3:0] lane_idle;
  logic [3:0] lane_activity;
  logic [3:0] lane_busy;
  logic [3:0] lane_error;

  jenc_power_ctrl u_power_ctrl (
    .clk               (clk_enc),
    .rst_n             (enc_rst_sync),
    .lane_power        (ctrl_lane_power),
    .encoder_idle      (power_idle),
    .pwr_good          (enc_pwr_good),
    .lane_idle         (lane_idle),
    .lane_activity     (lane_activity),
    .test_mode         (test_mode),
    .clamp_en          (clamp_en),
    .lane_rst_n        (lane_rst_n),
    .lane_clk_en       (lane_clk_en),
    .lanes_on          (lanes_on),
    .lanes_off         (lanes_off),
    .lanes_down        (lanes_down),
    .pwr_good_sync     (pwr_good_sync),
    .tables_invalidate (tables_invalidate),
    .power_lost        (power_lost)
  );

  jenc_regs u_regs (
    .clk               (clk_enc),
    .rst_n             (enc_rst_sync),
    .cfg_up            (cfg_up_enc),
    .acc_valid         (acc_valid),
    .acc_we            (acc_we),
    .acc_addr          (acc_addr),
    .acc_wdata         (acc_wdata),
    .acc_rdata         (acc_rdata),
    .ctrl_enable       (ctrl_enable),
    .ctrl_lane_power   (ctrl_lane_power),
    .tables_valid      (tables_valid),
    .tbl_we            (tbl_we),
    .tbl_addr          (tbl_addr),
    .tbl_wdata         (tbl_wdata),
    .status_idle       (status_idle),
    .lanes_on          (lanes_on),
    .lanes_off         (lanes_off),
    .pwr_good_sync     (pwr_good_sync),
    .lane_idle         (lane_idle),
    .tables_invalidate (tables_invalidate),
    .power_lost        (power_lost),
    .err_ivl_start     (err_ivl_start),
    .err_component     (err_component),
    .err_tlast_block   (err_tlast_block),
    .err_tlast_short   (err_tlast_short),
    .err_code_length   (err_code_length),
    .frame_sent        (frame_sent)
  );

  // Distributor on its branch clock
  logic        clk_distributor;
  logic        distributor_request;
  logic        frame_active;
  logic        distributor_idle;
  logic [3:0]  coef_ready;
  logic [3:0]  coef_valid;
  logic [63:0] coef_data;
  logic [2:0]  coef_user;
  logic        coef_last;

  jenc_clock_gate u_distributor_gate (
    .clk       (clk_enc),
    .enable    (distributor_request),
    .test_mode (test_mode),
    .gated_clk (clk_distributor)
  );

  jenc_distributor u_distributor (
    .clk             (clk_distributor),
    .rst_n           (enc_rst_sync),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tuser    (s_axis_tuser),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tready   (s_axis_tready),
    .ctrl_enable     (ctrl_enable),
    .ctrl_lane_power (ctrl_lane_power),
    .lanes_on        (lanes_on),
    .lanes_down      (lanes_down),
    .tables_valid    (tables_valid),
    .coef_ready      (coef_ready),
    .coef_valid      (coef_valid),
    .coef_data       (coef_data),
    .coef_user       (coef_user),
    .coef_last       (coef_last),
    .err_ivl_start   (err_ivl_start),
    .err_component   (err_component),
    .err_tlast_block (err_tlast_block),
    .err_tlast_short (err_tlast_short),
    .frame_active    (frame_active),
    .idle            (distributor_idle),
    .clock_request   (distributor_request)
  );

  // Far lane bus repeater
  // Lanes 2 and 3 sit some 400 to 600 um from the distributor, so their bus gets one register halfway.
  // This adds one beat in flight toward them, which the 16-entry credit margin covers.
  logic [1:0]  far_valid;
  logic [67:0] far_beat;

  jenc_repeater #(
    .WIDTH (2)
  ) u_far_valid_repeater (
    .clk      (clk_enc),
    .rst_n    (enc_rst_sync),
    .enable   (1'b1),
    .in_data  (coef_valid[3:2]),
    .out_data (far_valid)
  );

  jenc_repeater #(
    .WIDTH (68)
  ) u_far_beat_repeater (
    .clk      (clk_enc),
    .rst_n    (enc_rst_sync),
    .enable   (|coef_valid[3:2]),
    .in_data  ({coef_last, coef_user, coef_data}),
    .out_data (far_beat)
  );

  // Merger and output FIFO on their branch clock
  // The merger's idle flag is registered, so the gate is held open for a few cycles after each request to
  // let an event that arrived while idle clear that flag.
  logic             clk_merger;
  logic             merger_request;
  logic             merger_enable;
  logic             merger_idle;
  logic [3:0]       merge_ivl_done;
  logic [3:0][11:0] merge_ivl_bytes;
  logic [3:0]       merge_ivl_last;
  logic [63:0]      merge_rd_data;
  logic [3:0]       rd_req;
  logic [8:0]       rd_addr;
  logic [3:0]       ivl_release;

  assign merger_request = ~merger_idle | (|merge_ivl_done) | frame_sent | (|rd_req) | (|ivl_release) | lanes_down;

  jenc_gate_hold u_merger_hold (
    .clk     (clk_enc),
    .rst_n   (enc_rst_sync),
    .request (merger_request),
    .enable  (merger_enable)
  );

  jenc_clock_gate u_merger_gate (
    .clk       (clk_enc),
    .enable    (merger_enable),
    .test_mode (test_mode),
    .gated_clk (clk_merger)
  );

  jenc_merger u_merger (
    .clk           (clk_merger),
    .rst_n         (enc_rst_sync),
    .pwr_good      (pwr_good_sync),
    .lanes_down    (lanes_down),
    .ivl_done      (merge_ivl_done),
    .ivl_bytes     (merge_ivl_bytes),
    .ivl_last      (merge_ivl_last),
    .rd_data       (merge_rd_data),
    .rd_req        (rd_req),
    .rd_addr       (rd_addr),
    .ivl_release   (ivl_release),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .merger_idle   (merger_idle),
    .frame_sent    (frame_sent)
  );

  // Lane boundary outputs
  logic [3:0]       boundary_ready;
  logic [3:0][63:0] boundary_rd_data;
  logic [3:0]       boundary_ivl_done;
  logic [3:0][11:0] boundary_ivl_bytes;
  logic [3:0]       boundary_ivl_last;

  // Lane 0
  logic        lane0_clk;
  logic        lane0_rst_n;
  logic        lane0_coef_valid;
  logic [63:0] lane0_coef_data;
  logic [2:0]  lane0_coef_user;
  logic        lane0_coef_last;
  logic        lane0_coef_ready;
  logic        lane0_tbl_we;
  logic [8:0]  lane0_tbl_addr;
  logic [63:0] lane0_tbl_wdata;
  logic        lane0_rd_req;
  logic [8:0]  lane0_rd_addr;
  logic [63:0] lane0_rd_data;
  logic        lane0_ivl_release;
  logic        lane0_ivl_done;
  logic [11:0] lane0_ivl_bytes;
  logic        lane0_ivl_last;
  logic        lane0_lane_idle;
  logic        lane0_lane_error;
  logic [4:0]  lane0_scan_out;

  jenc_clock_gate u_lane_gate0 (
    .clk       (clk_enc),
    .enable    (lane_clk_en[0]),
    .test_mode (test_mode),
    .gated_clk (lane0_clk)
  );

  jenc_lane_boundary #(
    .CREDIT_LAG (NEAR_CREDIT_LAG)
  ) u_boundary0 (
    .clk             (clk_enc),
    .rst_n           (enc_rst_sync),
    .clamp_en        (clamp_en),
    .test_mode       (test_mode),
    .lane_rst_n      (lane_rst_n),
    .coef_valid      (coef_valid[0]),
    .coef_data       (coef_data),
    .coef_user       (coef_user),
    .coef_last       (coef_last),
    .tbl_we          (tbl_we),
    .tbl_addr        (tbl_addr),
    .tbl_wdata       (tbl_wdata),
    .rd_req          (rd_req[0]),
    .rd_addr         (rd_addr),
    .ivl_release     (ivl_release[0]),
    .pin_rst_n       (lane0_rst_n),
    .pin_coef_valid  (lane0_coef_valid),
    .pin_coef_data   (lane0_coef_data),
    .pin_coef_user   (lane0_coef_user),
    .pin_coef_last   (lane0_coef_last),
    .pin_coef_ready  (lane0_coef_ready),
    .pin_tbl_we      (lane0_tbl_we),
    .pin_tbl_addr    (lane0_tbl_addr),
    .pin_tbl_wdata   (lane0_tbl_wdata),
    .pin_rd_req      (lane0_rd_req),
    .pin_rd_addr     (lane0_rd_addr),
    .pin_rd_data     (lane0_rd_data),
    .pin_ivl_release (lane0_ivl_release),
    .pin_ivl_done    (lane0_ivl_done),
    .pin_ivl_bytes   (lane0_ivl_bytes),
    .pin_ivl_last    (lane0_ivl_last),
    .pin_lane_idle   (lane0_lane_idle),
    .pin_lane_error  (lane0_lane_error),
    .pin_scan_out    (lane0_scan_out),
    .coef_ready      (boundary_ready[0]),
    .rd_data         (boundary_rd_data[0]),
    .ivl_done        (boundary_ivl_done[0]),
    .ivl_bytes       (boundary_ivl_bytes[0]),
    .ivl_last        (boundary_ivl_last[0]),
    .lane_idle       (lane_idle[0]),
    .lane_error      (lane_error[0]),
    .scan_out        (scan_out[4:0]),
    .lane_activity   (lane_activity[0]),
    .busy            (lane_busy[0])
  );

  jenc_lane u_lane0 (
    .clk_enc     (lane0_clk),
    .rst_n       (lane0_rst_n),
    .coef_valid  (lane0_coef_valid),
    .coef_data   (lane0_coef_data),
    .coef_user   (lane0_coef_user),
    .coef_last   (lane0_coef_last),
    .coef_ready  (lane0_coef_ready),
    .tbl_we      (lane0_tbl_we),
    .tbl_addr    (lane0_tbl_addr),
    .tbl_wdata   (lane0_tbl_wdata),
    .rd_req      (lane0_rd_req),
    .rd_addr     (lane0_rd_addr),
    .rd_data     (lane0_rd_data),
    .ivl_release (lane0_ivl_release),
    .ivl_done    (lane0_ivl_done),
    .ivl_bytes   (lane0_ivl_bytes),
    .ivl_last    (lane0_ivl_last),
    .lane_idle   (lane0_lane_idle),
    .lane_error  (lane0_lane_error),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[4:0]),
    .scan_out    (lane0_scan_out)
  );

  // Lane 1
  logic        lane1_clk;
  logic        lane1_rst_n;
  logic        lane1_coef_valid;
  logic [63:0] lane1_coef_data;
  logic [2:0]  lane1_coef_user;
  logic        lane1_coef_last;
  logic        lane1_coef_ready;
  logic        lane1_tbl_we;
  logic [8:0]  lane1_tbl_addr;
  logic [63:0] lane1_tbl_wdata;
  logic        lane1_rd_req;
  logic [8:0]  lane1_rd_addr;
  logic [63:0] lane1_rd_data;
  logic        lane1_ivl_release;
  logic        lane1_ivl_done;
  logic [11:0] lane1_ivl_bytes;
  logic        lane1_ivl_last;
  logic        lane1_lane_idle;
  logic        lane1_lane_error;
  logic [4:0]  lane1_scan_out;

  jenc_clock_gate u_lane_gate1 (
    .clk       (clk_enc),
    .enable    (lane_clk_en[1]),
    .test_mode (test_mode),
    .gated_clk (lane1_clk)
  );

  jenc_lane_boundary #(
    .CREDIT_LAG (NEAR_CREDIT_LAG)
  ) u_boundary1 (
    .clk             (clk_enc),
    .rst_n           (enc_rst_sync),
    .clamp_en        (clamp_en),
    .test_mode       (test_mode),
    .lane_rst_n      (lane_rst_n),
    .coef_valid      (coef_valid[1]),
    .coef_data       (coef_data),
    .coef_user       (coef_user),
    .coef_last       (coef_last),
    .tbl_we          (tbl_we),
    .tbl_addr        (tbl_addr),
    .tbl_wdata       (tbl_wdata),
    .rd_req          (rd_req[1]),
    .rd_addr         (rd_addr),
    .ivl_release     (ivl_release[1]),
    .pin_rst_n       (lane1_rst_n),
    .pin_coef_valid  (lane1_coef_valid),
    .pin_coef_data   (lane1_coef_data),
    .pin_coef_user   (lane1_coef_user),
    .pin_coef_last   (lane1_coef_last),
    .pin_coef_ready  (lane1_coef_ready),
    .pin_tbl_we      (lane1_tbl_we),
    .pin_tbl_addr    (lane1_tbl_addr),
    .pin_tbl_wdata   (lane1_tbl_wdata),
    .pin_rd_req      (lane1_rd_req),
    .pin_rd_addr     (lane1_rd_addr),
    .pin_rd_data     (lane1_rd_data),
    .pin_ivl_release (lane1_ivl_release),
    .pin_ivl_done    (lane1_ivl_done),
    .pin_ivl_bytes   (lane1_ivl_bytes),
    .pin_ivl_last    (lane1_ivl_last),
    .pin_lane_idle   (lane1_lane_idle),
    .pin_lane_error  (lane1_lane_error),
    .pin_scan_out    (lane1_scan_out),
    .coef_ready      (boundary_ready[1]),
    .rd_data         (boundary_rd_data[1]),
    .ivl_done        (boundary_ivl_done[1]),
    .ivl_bytes       (boundary_ivl_bytes[1]),
    .ivl_last        (boundary_ivl_last[1]),
    .lane_idle       (lane_idle[1]),
    .lane_error      (lane_error[1]),
    .scan_out        (scan_out[9:5]),
    .lane_activity   (lane_activity[1]),
    .busy            (lane_busy[1])
  );

  jenc_lane u_lane1 (
    .clk_enc     (lane1_clk),
    .rst_n       (lane1_rst_n),
    .coef_valid  (lane1_coef_valid),
    .coef_data   (lane1_coef_data),
    .coef_user   (lane1_coef_user),
    .coef_last   (lane1_coef_last),
    .coef_ready  (lane1_coef_ready),
    .tbl_we      (lane1_tbl_we),
    .tbl_addr    (lane1_tbl_addr),
    .tbl_wdata   (lane1_tbl_wdata),
    .rd_req      (lane1_rd_req),
    .rd_addr     (lane1_rd_addr),
    .rd_data     (lane1_rd_data),
    .ivl_release (lane1_ivl_release),
    .ivl_done    (lane1_ivl_done),
    .ivl_bytes   (lane1_ivl_bytes),
    .ivl_last    (lane1_ivl_last),
    .lane_idle   (lane1_lane_idle),
    .lane_error  (lane1_lane_error),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[9:5]),
    .scan_out    (lane1_scan_out)
  );

  // Lane 2
  logic        lane2_clk;
  logic        lane2_rst_n;
  logic        lane2_coef_valid;
  logic [63:0] lane2_coef_data;
  logic [2:0]  lane2_coef_user;
  logic        lane2_coef_last;
  logic        lane2_coef_ready;
  logic        lane2_tbl_we;
  logic [8:0]  lane2_tbl_addr;
  logic [63:0] lane2_tbl_wdata;
  logic        lane2_rd_req;
  logic [8:0]  lane2_rd_addr;
  logic [63:0] lane2_rd_data;
  logic        lane2_ivl_release;
  logic        lane2_ivl_done;
  logic [11:0] lane2_ivl_bytes;
  logic        lane2_ivl_last;
  logic        lane2_lane_idle;
  logic        lane2_lane_error;
  logic [4:0]  lane2_scan_out;

  jenc_clock_gate u_lane_gate2 (
    .clk       (clk_enc),
    .enable    (lane_clk_en[2]),
    .test_mode (test_mode),
    .gated_clk (lane2_clk)
  );

  jenc_lane_boundary #(
    .CREDIT_LAG (FAR_CREDIT_LAG)
  ) u_boundary2 (
    .clk             (clk_enc),
    .rst_n           (enc_rst_sync),
    .clamp_en        (clamp_en),
    .test_mode       (test_mode),
    .lane_rst_n      (lane_rst_n),
    .coef_valid      (far_valid[0]),
    .coef_data       (far_beat[63:0]),
    .coef_user       (far_beat[66:64]),
    .coef_last       (far_beat[67]),
    .tbl_we          (tbl_we),
    .tbl_addr        (tbl_addr),
    .tbl_wdata       (tbl_wdata),
    .rd_req          (rd_req[2]),
    .rd_addr         (rd_addr),
    .ivl_release     (ivl_release[2]),
    .pin_rst_n       (lane2_rst_n),
    .pin_coef_valid  (lane2_coef_valid),
    .pin_coef_data   (lane2_coef_data),
    .pin_coef_user   (lane2_coef_user),
    .pin_coef_last   (lane2_coef_last),
    .pin_coef_ready  (lane2_coef_ready),
    .pin_tbl_we      (lane2_tbl_we),
    .pin_tbl_addr    (lane2_tbl_addr),
    .pin_tbl_wdata   (lane2_tbl_wdata),
    .pin_rd_req      (lane2_rd_req),
    .pin_rd_addr     (lane2_rd_addr),
    .pin_rd_data     (lane2_rd_data),
    .pin_ivl_release (lane2_ivl_release),
    .pin_ivl_done    (lane2_ivl_done),
    .pin_ivl_bytes   (lane2_ivl_bytes),
    .pin_ivl_last    (lane2_ivl_last),
    .pin_lane_idle   (lane2_lane_idle),
    .pin_lane_error  (lane2_lane_error),
    .pin_scan_out    (lane2_scan_out),
    .coef_ready      (boundary_ready[2]),
    .rd_data         (boundary_rd_data[2]),
    .ivl_done        (boundary_ivl_done[2]),
    .ivl_bytes       (boundary_ivl_bytes[2]),
    .ivl_last        (boundary_ivl_last[2]),
    .lane_idle       (lane_idle[2]),
    .lane_error      (lane_error[2]),
    .scan_out        (scan_out[14:10]),
    .lane_activity   (lane_activity[2]),
    .busy            (lane_busy[2])
  );

  jenc_lane u_lane2 (
    .clk_enc     (lane2_clk),
    .rst_n       (lane2_rst_n),
    .coef_valid  (lane2_coef_valid),
    .coef_data   (lane2_coef_data),
    .coef_user   (lane2_coef_user),
    .coef_last   (lane2_coef_last),
    .coef_ready  (lane2_coef_ready),
    .tbl_we      (lane2_tbl_we),
    .tbl_addr    (lane2_tbl_addr),
    .tbl_wdata   (lane2_tbl_wdata),
    .rd_req      (lane2_rd_req),
    .rd_addr     (lane2_rd_addr),
    .rd_data     (lane2_rd_data),
    .ivl_release (lane2_ivl_release),
    .ivl_done    (lane2_ivl_done),
    .ivl_bytes   (lane2_ivl_bytes),
    .ivl_last    (lane2_ivl_last),
    .lane_idle   (lane2_lane_idle),
    .lane_error  (lane2_lane_error),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[14:10]),
    .scan_out    (lane2_scan_out)
  );

  // Lane 3
  logic        lane3_clk;
  logic        lane3_rst_n;
  logic        lane3_coef_valid;
  logic [63:0] lane3_coef_data;
  logic [2:0]  lane3_coef_user;
  logic        lane3_coef_last;
  logic        lane3_coef_ready;
  logic        lane3_tbl_we;
  logic [8:0]  lane3_tbl_addr;
  logic [63:0] lane3_tbl_wdata;
  logic        lane3_rd_req;
  logic [8:0]  lane3_rd_addr;
  logic [63:0] lane3_rd_data;
  logic        lane3_ivl_release;
  logic        lane3_ivl_done;
  logic [11:0] lane3_ivl_bytes;
  logic        lane3_ivl_last;
  logic        lane3_lane_idle;
  logic        lane3_lane_error;
  logic [4:0]  lane3_scan_out;

  jenc_clock_gate u_lane_gate3 (
    .clk       (clk_enc),
    .enable    (lane_clk_en[3]),
    .test_mode (test_mode),
    .gated_clk (lane3_clk)
  );

  jenc_lane_boundary #(
    .CREDIT_LAG (FAR_CREDIT_LAG)
  ) u_boundary3 (
    .clk             (clk_enc),
    .rst_n           (enc_rst_sync),
    .clamp_en        (clamp_en),
    .test_mode       (test_mode),
    .lane_rst_n      (lane_rst_n),
    .coef_valid      (far_valid[1]),
    .coef_data       (far_beat[63:0]),
    .coef_user       (far_beat[66:64]),
    .coef_last       (far_beat[67]),
    .tbl_we          (tbl_we),
    .tbl_addr        (tbl_addr),
    .tbl_wdata       (tbl_wdata),
    .rd_req          (rd_req[3]),
    .rd_addr         (rd_addr),
    .ivl_release     (ivl_release[3]),
    .pin_rst_n       (lane3_rst_n),
    .pin_coef_valid  (lane3_coef_valid),
    .pin_coef_data   (lane3_coef_data),
    .pin_coef_user   (lane3_coef_user),
    .pin_coef_last   (lane3_coef_last),
    .pin_coef_ready  (lane3_coef_ready),
    .pin_tbl_we      (lane3_tbl_we),
    .pin_tbl_addr    (lane3_tbl_addr),
    .pin_tbl_wdata   (lane3_tbl_wdata),
    .pin_rd_req      (lane3_rd_req),
    .pin_rd_addr     (lane3_rd_addr),
    .pin_rd_data     (lane3_rd_data),
    .pin_ivl_release (lane3_ivl_release),
    .pin_ivl_done    (lane3_ivl_done),
    .pin_ivl_bytes   (lane3_ivl_bytes),
    .pin_ivl_last    (lane3_ivl_last),
    .pin_lane_idle   (lane3_lane_idle),
    .pin_lane_error  (lane3_lane_error),
    .pin_scan_out    (lane3_scan_out),
    .coef_ready      (boundary_ready[3]),
    .rd_data         (boundary_rd_data[3]),
    .ivl_done        (boundary_ivl_done[3]),
    .ivl_bytes       (boundary_ivl_bytes[3]),
    .ivl_last        (boundary_ivl_last[3]),
    .lane_idle       (lane_idle[3]),
    .lane_error      (lane_error[3]),
    .scan_out        (scan_out[19:15]),
    .lane_activity   (lane_activity[3]),
    .busy            (lane_busy[3])
  );

  jenc_lane u_lane3 (
    .clk_enc     (lane3_clk),
    .rst_n       (lane3_rst_n),
    .coef_valid  (lane3_coef_valid),
    .coef_data   (lane3_coef_data),
    .coef_user   (lane3_coef_user),
    .coef_last   (lane3_coef_last),
    .coef_ready  (lane3_coef_ready),
    .tbl_we      (lane3_tbl_we),
    .tbl_addr    (lane3_tbl_addr),
    .tbl_wdata   (lane3_tbl_wdata),
    .rd_req      (lane3_rd_req),
    .rd_addr     (lane3_rd_addr),
    .rd_data     (lane3_rd_data),
    .ivl_release (lane3_ivl_release),
    .ivl_done    (lane3_ivl_done),
    .ivl_bytes   (lane3_ivl_bytes),
    .ivl_last    (lane3_ivl_last),
    .lane_idle   (lane3_lane_idle),
    .lane_error  (lane3_lane_error),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[19:15]),
    .scan_out    (lane3_scan_out)
  );

  // Top scan chains are stitched by the flow
  assign scan_out[23:20] = 4'd0;
  assign top_scan_in = scan_in[23:20];

  // Return repeaters
  // Lane rd_data is 0 in every cycle without read data, so one OR serves all four lanes.
  logic [63:0] boundary_rd_any;

  assign boundary_rd_any = boundary_rd_data[0] | boundary_rd_data[1] | boundary_rd_data[2] | boundary_rd_data[3];

  jenc_repeater #(
    .WIDTH (64)
  ) u_read_repeater (
    .clk      (clk_enc),
    .rst_n    (enc_rst_sync),
    .enable   (1'b1),
    .in_data  (boundary_rd_any),
    .out_data (merge_rd_data)
  );

  jenc_repeater #(
    .WIDTH (8)
  ) u_event_repeater (
    .clk      (clk_enc),
    .rst_n    (enc_rst_sync),
    .enable   (1'b1),
    .in_data  ({boundary_ivl_last, boundary_ivl_done}),
    .out_data ({merge_ivl_last, merge_ivl_done})
  );

  jenc_repeater #(
    .WIDTH (48)
  ) u_bytes_repeater (
    .clk      (clk_enc),
    .rst_n    (enc_rst_sync),
    .enable   (|boundary_ivl_done),
    .in_data  (boundary_ivl_bytes),
    .out_data (merge_ivl_bytes)
  );

  jenc_repeater #(
    .WIDTH (4)
  ) u_ready_repeater (
    .clk      (clk_enc),
    .rst_n    (enc_rst_sync),
    .enable   (1'b1),
    .in_data  (boundary_ready),
    .out_data (coef_ready)
  );

  // Status
  // Beats and events still on their way to a lane count as work, because that lane's idle flag has not
  // fallen yet.
  assign err_code_length = |lane_error;
  assign status_idle = ~frame_active & distributor_idle & ~(|far_valid) & ~(|lane_busy) & (&lane_idle) & merger_idle;

  // A frame's first beat can be taken in any cycle with s_axis_tready at 1, and frame_active rises only after
  // it, so the power-down also waits for the ready flop to close.
  assign power_idle = status_idle & ~s_axis_tready;

  // Credit budget
  // From coef_ready at a lane pin to the last beat that was launched on its old value: boundary register,
  // repeater, distributor ready flop, distributor bus register and forward register, plus the far repeater.
  // The lane itself needs up to 3 cycles from a beat at its pin to the credit that counts it.
  localparam int NEAR_CREDIT_LAG = 5;
  localparam int FAR_CREDIT_LAG = 6;
  localparam int LANE_CREDIT_LAG = 3;
  localparam int CREDIT_BEATS = 16;

  a_credit_budget: assert property (@(posedge clk_enc) FAR_CREDIT_LAG + LANE_CREDIT_LAG <= CREDIT_BEATS);

  // Clamps stay set while the lanes are held in reset
  a_clamp_in_reset: assert property (@(posedge clk_enc) disable iff (enc_rst_sync !== 1'b1)
    !lane_rst_n |-> clamp_en);

  a_clamp_at_lane_reset: assert property (@(posedge clk_enc) disable iff (enc_rst_sync !== 1'b1)
    !(lane0_rst_n & lane1_rst_n & lane2_rst_n & lane3_rst_n) |-> clamp_en);

  // Beats follow the interval order
  // The expected lane is counted here from the bus alone, apart from the distributor's own lane pointer. A
  // power-down leaves the bus empty and the next beat on it starts a frame.
  logic [1:0] expected_lane;

  always_ff @(posedge clk_enc) begin
    if (!enc_rst_sync || lanes_down) begin
      expected_lane <= 2'd0;
    end else if ((|coef_valid) & coef_last) begin
      expected_lane <= coef_user[0] ? 2'd0 : expected_lane + 2'd1;
    end
  end

  a_beat_to_interval_lane: assert property (@(posedge clk_enc) disable iff (enc_rst_sync !== 1'b1)
    (|coef_valid) |-> coef_valid == (4'd1 << expected_lane));

endmodule
