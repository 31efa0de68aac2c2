// Shared sizes and register addresses
package jenc_pkg;

  // Lanes and scan
  localparam int NUM_LANES = 4;
  localparam int LANE_SCAN_CHAINS = 5;
  localparam int TOP_SCAN_CHAINS = 4;
  localparam int SCAN_CHAINS = NUM_LANES * LANE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // Lane interface
  localparam int CHUNK_ADDR_WIDTH = 9;
  localparam int IVL_BYTES_WIDTH = 12;
  localparam int TBL_ADDR_WIDTH = 9;
  localparam int DC_TABLE_BASE = 256;
  localparam int DC_CATEGORIES = 13;

  // Interval framing
  localparam int BEATS_PER_BLOCK = 16;
  localparam int BLOCKS_PER_INTERVAL = 6;

  // Register map (word addresses)
  localparam logic [9:0] REG_CTRL = 10'h000;
  localparam logic [9:0] REG_STATUS = 10'h001;
  localparam logic [9:0] REG_ERROR = 10'h002;
  localparam logic [9:0] REG_TABLES = 10'h003;
  localparam logic [9:0] REG_FRAMES = 10'h004;
  localparam logic [9:0] DC_WINDOW_BASE = 10'h010;
  localparam logic [9:0] AC_WINDOW_BASE = 10'h200;

endpackage
