// Interval merger: reads the lanes in interval order, stuffs, inserts RST markers and feeds the output FIFO
module jenc_merger (
  input  logic             clk,
  input  logic             rst_n,

  // Lane events and read data (after boundary and repeater registers)
  input  logic [3:0]       ivl_done,
  input  logic [3:0][11:0] ivl_bytes,
  input  logic [3:0]       ivl_last,
  input  logic [63:0]      rd_data,

  // Lane reads
  output logic [3:0]       rd_req,
  output logic [8:0]       rd_addr,
  output logic [3:0]       ivl_release,

  // Output stream
  output logic [63:0]      m_axis_tdata,
  output logic [7:0]       m_axis_tkeep,
  output logic             m_axis_tvalid,
  output logic             m_axis_tlast,
  input  logic             m_axis_tready,

  // Status
  output logic             merger_idle,
  output logic             frame_sent
);

  // Port list only for now; the body follows
  assign rd_req = '0;
  assign rd_addr = '0;
  assign ivl_release = '0;
  assign m_axis_tdata = '0;
  assign m_axis_tkeep = '0;
  assign m_axis_tvalid = 1'b0;
  assign m_axis_tlast = 1'b0;
  assign merger_idle = 1'b1;
  assign frame_sent = 1'b0;

endmodule
