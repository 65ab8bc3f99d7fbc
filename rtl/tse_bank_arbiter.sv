// Bank arbiter: round-robin grant over the lanes, queue bypass, credit return, write serialization.
// Each lane offers its queue head, or its input register when the queue is empty, and the winner
// drives the grant bus in the same cycle. A write waits, holding its lane's turn, until no lookup
// is left in the pipeline, and nothing else is granted until the write's response has left.
module tse_bank_arbiter
  import tse_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [LANES-1:0]              input_valid,
  input  logic [LANES-1:0]              head_valid,
  input  logic [LANES*REQ_BITS-1:0]     offered_request,
  output logic [LANES-1:0]              push,
  output logic [LANES-1:0]              pop,

  input  logic                          bank_ready,
  input  logic                          pipeline_busy,
  input  logic                          write_done,

  output logic                          grant_valid,
  output logic [LANES-1:0]              grant_select,
  output logic                          grant_write,
  output logic [LANE_BITS-1:0]          grant_lane,
  output logic [KEY_BITS-1:0]           grant_key,
  output logic [TAG_BITS-1:0]           grant_tag,
  output logic [POSTING_BITS-1:0]       grant_posting,

  output logic [LANES-1:0]              credit_return
);

  // Request layout, as packed by the input register
  localparam int LENGTH_LSB = KEY_BITS;
  localparam int TAG_LSB = LENGTH_LSB + LEN_BITS;
  localparam int WRITE_BIT = TAG_LSB + TAG_BITS;
  localparam int POSTING_LSB = WRITE_BIT + 1;

  logic [LANES-1:0]    lane_request;
  logic [LANES-1:0]    lane_write;
  logic [LANES-1:0]    priority_mask;
  logic [LANES-1:0]    masked_request;
  logic [LANES-1:0]    pick_from;
  logic [LANES-1:0]    winner;
  logic                winner_write;
  logic                write_active;
  logic                grant_allowed;
  logic [LANES-1:0]    grant;
  logic [REQ_BITS-1:0] granted_request;

  // Request of each lane
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_request[lane] = head_valid[lane] || input_valid[lane];
      lane_write[lane] = offered_request[lane*REQ_BITS + WRITE_BIT];
    end
  end

  // Round robin: lowest requesting lane at or above the mask, else the lowest overall
  assign masked_request = lane_request & priority_mask;
  assign pick_from = (masked_request != '0) ? masked_request : lane_request;
  assign winner = pick_from & ~(pick_from - 1'b1);
  assign winner_write = (winner & lane_write) != '0;

  assign grant_allowed = bank_ready && !write_active && (!winner_write || !pipeline_busy);
  assign grant = grant_allowed ? winner : '0;
  assign grant_valid = grant != '0;

  // Grant bus, an AND-OR selected by the winner, since it is used only with grant_valid
  always_comb begin
    granted_request = '0;
    grant_lane = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      granted_request = granted_request | (offered_request[lane*REQ_BITS +: REQ_BITS] & {REQ_BITS{winner[lane]}});
      if (winner[lane]) begin
        grant_lane = LANE_BITS'(lane);
      end
    end
  end

  assign grant_select = winner;
  assign grant_key = granted_request[KEY_BITS-1:0];
  assign grant_tag = granted_request[TAG_LSB +: TAG_BITS];
  assign grant_write = granted_request[WRITE_BIT];
  assign grant_posting = granted_request[POSTING_LSB +: POSTING_BITS];

  // Queue control: a granted input register bypasses its empty queue
  assign pop = grant & head_valid;
  assign push = input_valid & ~(grant & ~head_valid);

  // Turn, write hold and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '1;
      write_active <= 1'b0;
      credit_return <= '0;
    end else begin
      if (grant_valid) begin
        priority_mask <= ~((winner << 1) - 1'b1);
      end else if (bank_ready && !write_active && winner_write) begin
        priority_mask <= ~(winner - 1'b1);
      end
      if (grant_valid && winner_write) begin
        write_active <= 1'b1;
      end else if (write_done) begin
        write_active <= 1'b0;
      end
      credit_return <= grant;
    end
  end

endmodule
