// Bank input register, one a lane, at the port edge
module tse_bank_input
  import tse_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic [LANES-1:0]              req_valid,
  input  logic [LANES*KEY_BITS-1:0]     req_key,
  input  logic [LANES*LEN_BITS-1:0]     req_length,
  input  logic [LANES*TAG_BITS-1:0]     req_tag,
  input  logic [LANES-1:0]              req_write,
  input  logic [LANES*POSTING_BITS-1:0] req_posting,

  output logic [LANES-1:0]              input_valid,
  output logic [LANES*REQ_BITS-1:0]     input_request
);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic                payload_clk;
    logic [REQ_BITS-1:0] payload;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        input_valid[lane] <= 1'b0;
      end else begin
        input_valid[lane] <= req_valid[lane];
      end
    end

    // Payload loads only for this bank, since every lane drives all eight banks
    tse_clock_gate u_payload_gate (
      .clk       (clk),
      .enable    (req_valid[lane]),
      .scan_en   (scan_en),
      .gated_clk (payload_clk)
    );

    // Request layout: posting, write, tag, length, key from the top bit down
    always_ff @(posedge payload_clk) begin
      payload <= {req_posting[lane*POSTING_BITS +: POSTING_BITS],
                  req_write[lane],
                  req_tag[lane*TAG_BITS +: TAG_BITS],
                  req_length[lane*LEN_BITS +: LEN_BITS],
                  req_key[lane*KEY_BITS +: KEY_BITS]};
    end

    assign input_request[lane*REQ_BITS +: REQ_BITS] = payload;
  end

endmodule
