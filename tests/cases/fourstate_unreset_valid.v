// Partition whose response valid has lost its reset: the four-state run must report rsp_valid unknown
module tse_bank (
  input          clk,
  input          rst_n,
  input  [3:0]   req_valid,
  input  [511:0] req_key,
  input  [19:0]  req_length,
  input  [19:0]  req_tag,
  input  [3:0]   req_write,
  input  [35:0]  req_posting,
  output reg     rsp_valid,
  output [1:0]   rsp_lane,
  output [4:0]   rsp_tag,
  output         rsp_hit,
  output [35:0]  rsp_postings,
  output [2:0]   rsp_status,
  output         rsp_parity_error,
  output [3:0]   credit_return,
  output reg     bank_ready,
  input          scan_en,
  input  [27:0]  scan_in,
  output [27:0]  scan_out
);

  always @(posedge clk)
    if (!rst_n)
      bank_ready <= 1'b0;
    else
      bank_ready <= 1'b1;

  always @(posedge clk)
    if (req_valid[0])
      rsp_valid <= 1'b1;

  assign rsp_lane = 2'd0;
  assign rsp_tag = 5'd0;
  assign rsp_hit = 1'b0;
  assign rsp_postings = 36'd0;
  assign rsp_status = 3'd0;
  assign rsp_parity_error = 1'b0;
  assign credit_return = 4'd0;
  assign scan_out = 28'd0;

endmodule
