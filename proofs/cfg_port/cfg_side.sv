// Register port with the encoder reset synchronizer in front of it, as jenc connects them
module cfg_side (
  input  logic        clk_cfg,
  input  logic        cfg_rst_n,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic        clk_enc,
  input  logic        enc_rst_n,
  input  logic [31:0] acc_rdata,
  output logic        cfg_rst_sync,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        acc_valid,
  output logic        acc_we,
  output logic [9:0]  acc_addr,
  output logic [31:0] acc_wdata,
  output logic        cfg_up_enc
);

  logic enc_rst_sync;

  jenc_sync u_enc_rst_sync (
    .clk      (clk_enc),
    .async_in (enc_rst_n),
    .sync_out (enc_rst_sync)
  );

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

endmodule
