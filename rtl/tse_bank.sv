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

  logic                          bank_rst_n;

  logic [LANES-1:0]              input_valid;
  logic [LANES*REQ_BITS-1:0]     input_request;
  logic [LANES-1:0]              head_valid;
  logic [LANES*REQ_BITS-1:0]     offered_request;
  logic [LANES-1:0]              push;
  logic [LANES-1:0]              pop;

  logic                          grant_valid;
  logic [LANES-1:0]              grant_select;
  logic                          grant_write;
  logic [LANE_BITS-1:0]          grant_lane;
  logic [KEY_BITS-1:0]           grant_key;
  logic [TAG_BITS-1:0]           grant_tag;
  logic [POSTING_BITS-1:0]       grant_posting;

  logic [ROW_BITS-1:0]           left_row;
  logic [ROW_BITS-1:0]           right_row;
  logic [LANES*ROW_BITS-1:0]     input_left_row;
  logic [LANES*ROW_BITS-1:0]     input_right_row;
  logic [LANES*ROW_BITS-1:0]     lane_left_row;
  logic [LANES*ROW_BITS-1:0]     lane_right_row;
  logic [ROW_BITS-1:0]           carry_left_row;
  logic [ROW_BITS-1:0]           carry_right_row;
  logic [ROW_BITS-1:0]           grant_left_row;
  logic [ROW_BITS-1:0]           grant_right_row;

  logic [KEY_BITS-1:0]           request_key;
  logic [POSTING_BITS-1:0]       request_posting;
  logic [ROW_BITS-1:0]           request_left_row;
  logic [ROW_BITS-1:0]           request_right_row;
  logic [WAYS-1:0]               way_match;
  logic                          key_parity;
  logic [7:0]                    packed_byte;
  logic [KEY_BITS-1:0]           carry_token_key;
  logic                          lookup_meta_enable;
  logic [ROW_BITS-1:0]           lookup_meta_row;
  logic                          pipeline_busy;

  logic [WAYS*KEY_BITS-1:0]      key_read_data;
  logic [WAYS*META_WAY_BITS-1:0] meta_read_data;
  logic                          store_active;
  logic                          carry_load;
  logic [KEY_BITS-1:0]           carry_key;
  logic [STASH_ENTRIES-1:0]      stash_valid;
  logic [STASH_ENTRIES-1:0]      stash_match;
  logic [STASH_ENTRIES*KEY_BITS-1:0] stash_keys;
  logic [STASH_ENTRIES*2*META_WAY_BITS-1:0] stash_fields;
  logic                          store_response_valid;
  logic [2:0]                    store_response_status;
  logic                          write_done;

  // Reset register at the port edge
  always_ff @(posedge clk) begin
    bank_rst_n <= rst_n;
  end

  // Input registers and queues
  tse_bank_input u_input (
    .clk           (clk),
    .rst_n         (bank_rst_n),
    .scan_en       (scan_en),
    .req_valid     (req_valid),
    .req_key       (req_key),
    .req_length    (req_length),
    .req_tag       (req_tag),
    .req_write     (req_write),
    .req_posting   (req_posting),
    .input_valid   (input_valid),
    .input_request (input_request)
  );

  // Rows of each lane's request, hashed at the input register and queued with it, because the
  // grant arrives too late to pass a key through the hash
  for (genvar lane = 0; lane < LANES; lane++) begin : g_queue
    tse_bank_hash u_hash (
      .key       (input_request[lane*REQ_BITS +: KEY_BITS]),
      .length    (input_request[lane*REQ_BITS + KEY_BITS +: LEN_BITS]),
      .left_row  (input_left_row[lane*ROW_BITS +: ROW_BITS]),
      .right_row (input_right_row[lane*ROW_BITS +: ROW_BITS])
    );

    tse_bank_queue u_queue (
      .clk               (clk),
      .rst_n             (bank_rst_n),
      .scan_en           (scan_en),
      .load              (input_valid[lane]),
      .push              (push[lane]),
      .push_request      (input_request[lane*REQ_BITS +: REQ_BITS]),
      .push_left_row     (input_left_row[lane*ROW_BITS +: ROW_BITS]),
      .push_right_row    (input_right_row[lane*ROW_BITS +: ROW_BITS]),
      .pop               (pop[lane]),
      .head_valid        (head_valid[lane]),
      .offered_request   (offered_request[lane*REQ_BITS +: REQ_BITS]),
      .offered_left_row  (lane_left_row[lane*ROW_BITS +: ROW_BITS]),
      .offered_right_row (lane_right_row[lane*ROW_BITS +: ROW_BITS])
    );
  end

  // Grant
  assign write_done = rsp_valid && rsp_status != STATUS_LOOKUP;

  tse_bank_arbiter u_arbiter (
    .clk             (clk),
    .rst_n           (bank_rst_n),
    .input_valid     (input_valid),
    .head_valid      (head_valid),
    .offered_request (offered_request),
    .push            (push),
    .pop             (pop),
    .bank_ready      (bank_ready),
    .pipeline_busy   (pipeline_busy),
    .write_done      (write_done),
    .grant_valid     (grant_valid),
    .grant_select    (grant_select),
    .grant_write     (grant_write),
    .grant_lane      (grant_lane),
    .grant_key       (grant_key),
    .grant_tag       (grant_tag),
    .grant_posting   (grant_posting),
    .credit_return   (credit_return)
  );

  // Rows of the granted request, or of the store's carried token
  // A carried packed word is hashed as its token, byte 15 cleared
  assign carry_token_key = {(request_key[KEY_BITS-9 -: 8] == 8'h00) ? 8'h00 : request_key[KEY_BITS-1 -: 8],
                            request_key[KEY_BITS-9:0]};

  tse_bank_hash u_carry_hash (
    .key       (carry_token_key),
    .length    (key_length(request_key)),
    .left_row  (carry_left_row),
    .right_row (carry_right_row)
  );

  // Row select. The key SRAMs take the grant's rows alone, because the store addresses them
  // from the registered rows while it is active, so the carried token's hash stays off their
  // address pins.
  always_comb begin
    grant_left_row = '0;
    grant_right_row = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      grant_left_row = grant_left_row | (lane_left_row[lane*ROW_BITS +: ROW_BITS] & {ROW_BITS{grant_select[lane]}});
      grant_right_row = grant_right_row | (lane_right_row[lane*ROW_BITS +: ROW_BITS] & {ROW_BITS{grant_select[lane]}});
    end
  end

  assign left_row = store_active ? carry_left_row : grant_left_row;
  assign right_row = store_active ? carry_right_row : grant_right_row;

  // Compare and response
  tse_bank_match u_match (
    .clk                   (clk),
    .rst_n                 (bank_rst_n),
    .scan_en               (scan_en),
    .grant_valid           (grant_valid),
    .grant_write           (grant_write),
    .grant_lane            (grant_lane),
    .grant_key             (grant_key),
    .grant_tag             (grant_tag),
    .grant_posting         (grant_posting),
    .left_row              (left_row),
    .right_row             (right_row),
    .store_active          (store_active),
    .carry_load            (carry_load),
    .carry_key             (carry_key),
    .key_read_data         (key_read_data),
    .meta_read_data        (meta_read_data),
    .stash_valid           (stash_valid),
    .stash_keys            (stash_keys),
    .stash_fields          (stash_fields),
    .request_key           (request_key),
    .request_posting       (request_posting),
    .request_left_row      (request_left_row),
    .request_right_row     (request_right_row),
    .way_match             (way_match),
    .stash_match           (stash_match),
    .key_parity            (key_parity),
    .packed_byte           (packed_byte),
    .lookup_meta_enable    (lookup_meta_enable),
    .lookup_meta_row       (lookup_meta_row),
    .pipeline_busy         (pipeline_busy),
    .store_response_valid  (store_response_valid),
    .store_response_status (store_response_status),
    .rsp_valid             (rsp_valid),
    .rsp_lane              (rsp_lane),
    .rsp_tag               (rsp_tag),
    .rsp_hit               (rsp_hit),
    .rsp_postings          (rsp_postings),
    .rsp_status            (rsp_status),
    .rsp_parity_error      (rsp_parity_error)
  );

  // SRAMs, clear sweep and needle writes
  tse_bank_store u_store (
    .clk                (clk),
    .rst_n              (bank_rst_n),
    .scan_en            (scan_en),
    .grant_valid        (grant_valid),
    .grant_write        (grant_write),
    .grant_mask         (grant_posting[QUERY_BITS +: PHRASE_MAX]),
    .grant_left_row     (grant_left_row),
    .grant_right_row    (grant_right_row),
    .request_left_row   (request_left_row),
    .request_right_row  (request_right_row),
    .lookup_meta_enable (lookup_meta_enable),
    .lookup_meta_row    (lookup_meta_row),
    .request_key        (request_key),
    .request_posting    (request_posting),
    .way_match          (way_match),
    .stash_match        (stash_match),
    .key_parity         (key_parity),
    .packed_byte        (packed_byte),
    .stash_valid        (stash_valid),
    .stash_keys         (stash_keys),
    .stash_fields       (stash_fields),
    .key_read_data      (key_read_data),
    .meta_read_data     (meta_read_data),
    .store_active       (store_active),
    .carry_load         (carry_load),
    .carry_key          (carry_key),
    .response_valid     (store_response_valid),
    .response_status    (store_response_status),
    .bank_ready         (bank_ready)
  );

  // Scan chains are stitched after synthesis, so the ports are placeholders here
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out = '0;

  // Assertions start at the first reset cycle. A random start leaves the registered reset
  // high for the cycles before the pin's reset comes through, and the state is not yet
  // defined then. The flag feeds only assertions, which synthesis ignores, so it leaves
  // no register in the netlist.
  logic assertions_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      assertions_on <= 1'b1;
    end
  end

  // Lookup latency at the registers: a lookup granted in an idle bank is in the
  // response register four cycles after its grant
  logic idle_lookup_grant;

  assign idle_lookup_grant = grant_valid && !grant_write && !pipeline_busy;

  a_lookup_latency: assert property (@(posedge clk) disable iff (!bank_rst_n || !assertions_on)
    !$past(idle_lookup_grant, 4)
    || (rsp_valid && rsp_status == STATUS_LOOKUP
        && rsp_lane == $past(grant_lane, 4) && rsp_tag == $past(grant_tag, 4)));

endmodule
