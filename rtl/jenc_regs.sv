// Register map on clk_enc: control, status, error flags, frame count and the Huffman table windows
//
// Every access arrives from the port as a one-cycle acc_valid, and its read data is registered and held until
// the next access. A table entry is staged in one 32-bit register by its luma write and sent to all lanes as one
// 64-bit write by its chroma write, which is accepted only while the encoder is disabled, idle and powered.
module jenc_regs
  import jenc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_up,
  input  logic        acc_valid,
  input  logic        acc_we,
  input  logic [9:0]  acc_addr,
  input  logic [31:0] acc_wdata,
  output logic [31:0] acc_rdata,
  output logic        ctrl_enable,
  output logic        ctrl_lane_power,
  output logic        tables_valid,
  output logic        tbl_we,
  output logic [8:0]  tbl_addr,
  output logic [63:0] tbl_wdata,
  input  logic        status_idle,
  input  logic        lanes_on,
  input  logic        lanes_off,
  input  logic        pwr_good_sync,
  input  logic [3:0]  lane_idle,
  input  logic        tables_invalidate,
  input  logic        power_lost,
  input  logic        err_ivl_start,
  input  logic        err_component,
  input  logic        err_tlast_block,
  input  logic        err_tlast_short,
  input  logic        err_code_length,
  input  logic        frame_sent
);

  logic        write;
  logic        ac_window;
  logic        dc_window;
  logic [4:0]  dc_pair;
  logic [3:0]  dc_category;
  logic [8:0]  entry;
  logic        luma_write;
  logic        chroma_write;
  logic        commit_allowed;
  logic        table_rejected;
  logic [6:0]  error_set;
  logic [6:0]  error_clear;
  logic [6:0]  error;
  logic [31:0] staged_luma;
  logic [15:0] frames;
  logic [15:0] read_data;
  logic [15:0] read_held;

  // Address decode
  assign write = acc_valid & acc_we;
  assign ac_window = acc_addr[9];
  assign dc_pair = acc_addr[5:1];
  assign dc_window = (acc_addr[9:6] == 4'd0) & (dc_pair >= 5'd8) & (dc_pair <= 5'd20);
  assign dc_category = dc_pair[3:0] - 4'd8;
  assign entry = ac_window ? {1'b0, acc_addr[8:1]} : {5'b10000, dc_category};
  assign luma_write = write & (ac_window | dc_window) & ~acc_addr[0];
  assign chroma_write = write & (ac_window | dc_window) & acc_addr[0];

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      ctrl_lane_power <= 1'b0;
    end else if (write && acc_addr == REG_CTRL) begin
      ctrl_enable <= acc_wdata[0];
      ctrl_lane_power <= acc_wdata[1];
    end
  end

  // Tables valid flag
  // The power control's clear wins over a write of 1 in the same cycle, because the lanes' tables are gone.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tables_valid <= 1'b0;
    end else if (tables_invalidate) begin
      tables_valid <= 1'b0;
    end else if (write && acc_addr == REG_TABLES) begin
      tables_valid <= acc_wdata[0];
    end
  end

  // Table staging and commit
  assign commit_allowed = ~ctrl_enable & status_idle & lanes_on;
  assign table_rejected = chroma_write & ~commit_allowed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_luma <= '0;
    end else if (luma_write) begin
      staged_luma <= acc_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_we <= 1'b0;
    end else begin
      tbl_we <= chroma_write & commit_allowed;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_addr <= 9'd0;
      tbl_wdata <= 64'd0;
    end else if (chroma_write && commit_allowed) begin
      tbl_addr <= entry;
      tbl_wdata <= {acc_wdata, staged_luma};
    end
  end

  // Error flags, write 1 to clear
  // A flag set by hardware in the cycle of its clear stays set, so no event is lost.
  assign error_set = {power_lost, err_code_length, table_rejected, err_tlast_short, err_tlast_block,
                      err_component, err_ivl_start};
  assign error_clear = (write && acc_addr == REG_ERROR) ? acc_wdata[6:0] : 7'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= '0;
    end else begin
      error <= (error & ~error_clear) | error_set;
    end
  end

  // Frame count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frames <= '0;
    end else if (frame_sent) begin
      frames <= frames + 16'd1;
    end
  end

  // Read data
  always_comb begin
    read_data = '0;
    case (acc_addr)
      REG_CTRL: read_data[1:0] = {ctrl_lane_power, ctrl_enable};
      REG_STATUS: begin
        read_data[4:0] = {pwr_good_sync, tables_valid, lanes_off, lanes_on, status_idle};
        read_data[11:8] = lane_idle;
      end
      REG_ERROR: read_data[6:0] = error;
      REG_TABLES: read_data[0] = tables_valid;
      REG_FRAMES: read_data[15:0] = frames;
      default: read_data = '0;
    endcase
  end

  // No register has bits above 15, so only the low half is stored. The read data is cleared by the register
  // port's reset and not by the encoder's: an acknowledge already on its way to clk_cfg when enc_rst_n falls
  // must still carry the value that was read.
  always_ff @(posedge clk) begin
    if (!cfg_up) begin
      read_held <= '0;
    end else if (acc_valid) begin
      read_held <= acc_we ? 16'd0 : read_data;
    end
  end

  assign acc_rdata = {16'd0, read_held};

endmodule
