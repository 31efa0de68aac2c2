// Register port: clk_cfg front end and the clk_enc half of its handshake
//
// The cfg side holds the access fields in clk_cfg registers and raises a request level, which reaches clk_enc
// through a synchronizer. The enc side copies the held fields, performs the access once and answers with an
// acknowledge level that crosses back, and the cfg side then raises cfg_ack with the read data. Each side also
// sees the other's synchronized reset, and either reset returns both halves to idle with cfg_ack low.
module jenc_cfg_port (
  input  logic        clk_cfg,
  input  logic        cfg_rst_n,
  output logic        cfg_rst_sync,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        clk_enc,
  input  logic        enc_rst_sync,
  output logic        acc_valid,
  output logic        acc_we,
  output logic [9:0]  acc_addr,
  output logic [31:0] acc_wdata,
  input  logic [31:0] acc_rdata,
  output logic        cfg_up_enc
);

  logic        enc_up_at_cfg;
  logic        ack_at_cfg;
  logic        cfg_up_at_enc;
  logic        req_at_enc;
  logic        req_level;
  logic        ack_q;
  logic        ack_seen;
  logic        ack_level;
  logic        hold_we;
  logic [9:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic        cfg_start;
  logic        enc_start;

  // Synchronizers into clk_cfg
  jenc_sync u_cfg_rst_sync (
    .clk      (clk_cfg),
    .async_in (cfg_rst_n),
    .sync_out (cfg_rst_sync)
  );

  jenc_sync u_enc_rst_at_cfg (
    .clk      (clk_cfg),
    .async_in (enc_rst_sync),
    .sync_out (enc_up_at_cfg)
  );

  jenc_sync u_ack_at_cfg (
    .clk      (clk_cfg),
    .async_in (ack_level),
    .sync_out (ack_at_cfg)
  );

  // Synchronizers into clk_enc
  jenc_sync u_cfg_rst_at_enc (
    .clk      (clk_enc),
    .async_in (cfg_rst_sync),
    .sync_out (cfg_up_at_enc)
  );

  jenc_sync u_req_at_enc (
    .clk      (clk_enc),
    .async_in (req_level),
    .sync_out (req_at_enc)
  );

  // cfg side handshake
  assign cfg_start = cfg_req & ~req_level & ~ack_q & ~ack_at_cfg & ~ack_seen;

  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_sync || !enc_up_at_cfg) begin
      req_level <= 1'b0;
      ack_q <= 1'b0;
    end else if (cfg_start) begin
      req_level <= 1'b1;
    end else if (req_level && ack_at_cfg) begin
      req_level <= 1'b0;
      ack_q <= 1'b1;
    end else if (ack_q && !cfg_req) begin
      ack_q <= 1'b0;
    end
  end

  // Access acknowledged
  // An enc reset clears ack_q while software may still hold cfg_req with the fields of its next access on the
  // pins. Once cfg_ack has been 1, the access is over until cfg_req falls, so this flag is left alone by the enc
  // reset and keeps those fields from starting an access of their own.
  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_sync) begin
      ack_seen <= 1'b0;
    end else if (!cfg_req) begin
      ack_seen <= 1'b0;
    end else if (cfg_ack) begin
      ack_seen <= 1'b1;
    end
  end

  assign cfg_up_enc = cfg_up_at_enc;

  // The acknowledge falls in the first cycle that either synchronized reset is low, not one edge later
  assign cfg_ack = ack_q & cfg_rst_sync & enc_up_at_cfg;

  // Held access fields
  // These are cleared only by the enc reset, never by the cfg reset. A cfg reset can arrive while the enc side
  // is still taking the request in, and clearing the fields then would turn that access into a write of 0 to
  // address 0. An enc reset abandons the access anyway.
  always_ff @(posedge clk_cfg) begin
    if (!enc_up_at_cfg) begin
      hold_we <= 1'b0;
      hold_addr <= 10'd0;
      hold_wdata <= 32'd0;
    end else if (cfg_start) begin
      hold_we <= cfg_we;
      hold_addr <= cfg_addr;
      hold_wdata <= cfg_wdata;
    end
  end

  // Read data, taken when the acknowledge arrives
  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_sync) begin
      cfg_rdata <= '0;
    end else if (enc_up_at_cfg && req_level && ack_at_cfg) begin
      cfg_rdata <= acc_rdata;
    end
  end

  // enc side handshake
  assign enc_start = req_at_enc & cfg_up_at_enc & ~ack_level & ~acc_valid;

  always_ff @(posedge clk_enc) begin
    if (!enc_rst_sync) begin
      acc_valid <= 1'b0;
      ack_level <= 1'b0;
    end else begin
      acc_valid <= enc_start;
      if (acc_valid) begin
        ack_level <= 1'b1;
      end else if (!req_at_enc || !cfg_up_at_enc) begin
        ack_level <= 1'b0;
      end
    end
  end

  // Access fields in clk_enc
  always_ff @(posedge clk_enc) begin
    if (!enc_rst_sync) begin
      acc_we <= 1'b0;
      acc_addr <= 10'd0;
      acc_wdata <= 32'd0;
    end else if (enc_start) begin
      acc_we <= hold_we;
      acc_addr <= hold_addr;
      acc_wdata <= hold_wdata;
    end
  end

  // Handshake rules
  // The acknowledge level rises only in the cycle after the access, and cfg_ack rises only on that level while
  // a request is out and neither side is in reset.
  ack_after_access : assert property (@(posedge clk_enc) disable iff (enc_rst_sync !== 1'b1)
    $rose(ack_level) |-> $past(acc_valid));

  cfg_ack_after_ack : assert property (@(posedge clk_cfg) disable iff (cfg_rst_sync !== 1'b1)
    $rose(cfg_ack) |-> $past(req_level) && $past(ack_at_cfg) && $past(cfg_rst_sync) && $past(enc_up_at_cfg));

  cfg_ack_low_in_reset : assert property (@(posedge clk_cfg)
    !cfg_rst_sync || !enc_up_at_cfg |=> !cfg_ack);

  no_access_without_request : assert property (@(posedge clk_enc) disable iff (enc_rst_sync !== 1'b1)
    acc_valid |-> $past(req_at_enc));

endmodule
