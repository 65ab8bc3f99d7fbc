// Dictionary bank partition
module tse_bank
  import tse_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // Requests, one link a lane
  input  logic [LANES-1:0]              req_valid,
  input  logic [LANES*KEY_BITS-1:0]     req_key,
  input  logic [LANES*LEN_BITS-1:0]     req_length,
  input  logic [LANES*TAG_BITS-1:0]     req_tag,
  input  logic [LANES-1:0]              req_write,
  input  logic [LANES*POSTING_BITS-1:0] req_posting,

  // Responses
  output logic                          rsp_valid,
  output logic [LANE_BITS-1:0]          rsp_lane,
  output logic [TAG_BITS-1:0]           rsp_tag,
  output logic                          rsp_hit,
  output logic [RSP_POSTING_BITS-1:0]   rsp_postings,
  output logic [2:0]                    rsp_status,
  output logic                          rsp_parity_error,

  // Credits and readiness
  output logic [LANES-1:0]              credit_return,
  output logic                          bank_ready,

  // Scan, stitched after synthesis
  input  logic                          scan_en,
  input  logic [SCAN_CHAINS_BANK-1:0]   scan_in,
  output logic [SCAN_CHAINS_BANK-1:0]   scan_out
);

endmodule
