// Token search engine top level
module tse_top
  import tse_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // Log stream and configuration packets
  input  logic [127:0]              s_axis_tdata,
  input  logic [15:0]               s_axis_tkeep,
  input  logic                      s_axis_tlast,
  input  logic                      s_axis_tuser,
  input  logic                      s_axis_tvalid,
  output logic                      s_axis_tready,

  // Match records and status words
  output logic [63:0]               m_axis_tdata,
  output logic                      m_axis_tuser,
  output logic                      m_axis_tlast,
  output logic                      m_axis_tvalid,
  input  logic                      m_axis_tready,

  // Scan, stitched after synthesis
  input  logic                      scan_en,
  input  logic [SCAN_PORTS_TOP-1:0] scan_in,
  output logic [SCAN_PORTS_TOP-1:0] scan_out
);

endmodule
