// Lookup compare and response: key match of four ways and the stash, meta row select, hit, parity
// and postings. The granted request is held in the request register while the key SRAMs are read,
// and the matching half's row addresses the meta SRAM at the next edge. The meta fields of that half,
// or those of a matching stash entry when no way matches, are then checked for valid and parity, and
// the hit and postings go to the response register, which also carries the store's write responses.
// A key match implies equal lengths, since no token holds a zero byte. A packed way matches a
// request of 14 bytes or less on key bytes 0 to 14, and its byte 15 follows the match to the meta
// stage, where it gives the packed posting and its share of the parity.
module tse_bank_match
  import tse_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // Grant and its rows
  input  logic                        grant_valid,
  input  logic                        grant_write,
  input  logic [LANE_BITS-1:0]        grant_lane,
  input  logic [KEY_BITS-1:0]         grant_key,
  input  logic [TAG_BITS-1:0]         grant_tag,
  input  logic [POSTING_BITS-1:0]     grant_posting,
  input  logic [ROW_BITS-1:0]         left_row,
  input  logic [ROW_BITS-1:0]         right_row,

  // Token carried by the store
  input  logic                        store_active,
  input  logic                        carry_load,
  input  logic [KEY_BITS-1:0]         carry_key,

  // SRAM read data and stash
  input  logic [WAYS*KEY_BITS-1:0]    key_read_data,
  input  logic [WAYS*META_WAY_BITS-1:0] meta_read_data,
  input  logic [STASH_ENTRIES-1:0]    stash_valid,
  input  logic [STASH_ENTRIES*KEY_BITS-1:0] stash_keys,
  input  logic [STASH_ENTRIES*2*META_WAY_BITS-1:0] stash_fields,

  // Request register and compare results for the store
  output logic [KEY_BITS-1:0]         request_key,
  output logic [POSTING_BITS-1:0]     request_posting,
  output logic [ROW_BITS-1:0]         request_left_row,
  output logic [ROW_BITS-1:0]         request_right_row,
  output logic [WAYS-1:0]             way_match,
  output logic [STASH_ENTRIES-1:0]    stash_match,
  output logic                        key_parity,
  output logic [7:0]                  packed_byte,

  // Meta SRAM address of a lookup
  output logic                        lookup_meta_enable,
  output logic [ROW_BITS-1:0]         lookup_meta_row,
  output logic                        pipeline_busy,

  // Write response from the store
  input  logic                        store_response_valid,
  input  logic [2:0]                  store_response_status,

  // Response register
  output logic                        rsp_valid,
  output logic [LANE_BITS-1:0]        rsp_lane,
  output logic [TAG_BITS-1:0]         rsp_tag,
  output logic                        rsp_hit,
  output logic [RSP_POSTING_BITS-1:0] rsp_postings,
  output logic [2:0]                  rsp_status,
  output logic                        rsp_parity_error
);

  localparam int HALF_BITS = 2 * META_WAY_BITS;

  // Request register: key read stage
  logic                    request_valid;
  logic                    lookup_valid;
  logic [LANE_BITS-1:0]    request_lane;
  logic [TAG_BITS-1:0]     request_tag;
  logic                    key_clk;
  logic                    request_clk;

  // Way match register: meta read stage
  logic                    match_valid;
  logic                    match_right;
  logic                    match_stash;
  logic [LANE_BITS-1:0]    match_lane;
  logic [TAG_BITS-1:0]     match_tag;

  // Meta read data register
  logic                    meta_valid;
  logic [HALF_BITS-1:0]    meta_half;
  logic [1:0]              meta_way_match;
  logic                    meta_key_parity;
  logic [LANE_BITS-1:0]    meta_lane;
  logic [TAG_BITS-1:0]     meta_tag;

  logic [WAYS-1:0]         key_equal;
  logic [WAYS-1:0]         packed_equal;
  logic                    request_short;
  logic [7:0]              match_packed_byte;
  logic                    match_packed_upper;
  logic                    packed_upper;
  logic [7:0]              stash_packed_byte;
  logic [7:0]              meta_packed_byte;
  logic                    meta_packed_upper;
  logic [STASH_ENTRIES-1:0] stash_equal;
  logic [HALF_BITS-1:0]    stash_half;
  logic [1:0]              way_hit;
  logic [1:0]              way_parity_error;
  logic [RSP_POSTING_BITS-1:0] hit_postings;
  logic                    response_clk;

  // Request register, reused by the store as its carried token
  tse_clock_gate u_key_gate (
    .clk       (clk),
    .enable    (grant_valid || carry_load),
    .scan_en   (scan_en),
    .gated_clk (key_clk)
  );

  // The store's loads select by its active flag rather than by the late carry_load, since no
  // grant comes while the store is active
  always_ff @(posedge key_clk) begin
    request_key <= store_active ? carry_key : grant_key;
  end

  tse_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (grant_valid),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_lane <= grant_lane;
    request_tag <= grant_tag;
    request_posting <= grant_posting;
  end

  // Rows of the request, loaded every cycle so that they also follow the store's carried token
  always_ff @(posedge clk) begin
    request_left_row <= left_row;
    request_right_row <= right_row;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      lookup_valid <= 1'b0;
    end else begin
      request_valid <= grant_valid;
      lookup_valid <= grant_valid && !grant_write;
    end
  end

  // Key compare, the path into the meta SRAM address. Byte 15 of a stored word may differ from a
  // short request's only where the word is packed.
  assign request_short = request_key[KEY_BITS-9 -: 8] == 8'h00;

  always_comb begin
    match_packed_byte = '0;
    for (int way = 0; way < WAYS; way++) begin
      logic [KEY_BITS-1:0] stored;
      logic                low_equal;
      logic                high_equal;
      stored = key_read_data[way*KEY_BITS +: KEY_BITS];
      low_equal = stored[KEY_BITS-9:0] == request_key[KEY_BITS-9:0];
      high_equal = stored[KEY_BITS-1 -: 8] == request_key[KEY_BITS-1 -: 8];
      key_equal[way] = low_equal && (high_equal || request_short);
      packed_equal[way] = low_equal && !high_equal && request_short;
      match_packed_byte |= stored[KEY_BITS-1 -: 8] & {8{packed_equal[way]}};
    end
    match_packed_upper = packed_equal[1] || packed_equal[3];
    for (int entry = 0; entry < STASH_ENTRIES; entry++) begin
      logic [KEY_BITS-1:0] stored;
      stored = stash_keys[entry*KEY_BITS +: KEY_BITS];
      stash_equal[entry] = stash_valid[entry] && stored[KEY_BITS-9:0] == request_key[KEY_BITS-9:0]
                           && (stored[KEY_BITS-1 -: 8] == request_key[KEY_BITS-1 -: 8] || request_short);
    end
  end

  assign lookup_meta_enable = lookup_valid;
  assign lookup_meta_row = (key_equal[0] || key_equal[1]) ? request_left_row : request_right_row;

  // Way match register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
    end else begin
      match_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      way_match <= key_equal;
      stash_match <= stash_equal;
      match_right <= !(key_equal[0] || key_equal[1]);
      match_stash <= key_equal == '0 && stash_equal != '0;
      key_parity <= ^request_key;
      packed_byte <= match_packed_byte;
      packed_upper <= match_packed_upper;
      match_lane <= request_lane;
      match_tag <= request_tag;
    end
  end

  // Meta read data register, the matching half only
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta_valid <= 1'b0;
    end else begin
      meta_valid <= match_valid;
    end
  end

  // Ways A and B of the matching stash entry; the store holds still while lookups run
  always_comb begin
    stash_half = '0;
    stash_packed_byte = '0;
    for (int entry = 0; entry < STASH_ENTRIES; entry++) begin
      logic [15:0] stored_top;
      stored_top = stash_keys[entry*KEY_BITS + KEY_BITS - 16 +: 16];
      stash_half |= stash_fields[entry*HALF_BITS +: HALF_BITS] & {HALF_BITS{stash_match[entry]}};
      if (stash_match[entry] && stored_top[7:0] == 8'h00) begin
        stash_packed_byte |= stored_top[15:8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (match_stash) begin
      meta_half <= stash_half;
      meta_way_match <= 2'b11;
      meta_packed_byte <= stash_packed_byte;
      meta_packed_upper <= 1'b0;
    end else begin
      meta_packed_byte <= packed_byte;
      meta_packed_upper <= packed_upper;
      meta_half <= match_right ? meta_read_data[HALF_BITS +: HALF_BITS] : meta_read_data[HALF_BITS-1:0];
      meta_way_match <= match_right ? way_match[3:2] : way_match[1:0];
    end
    meta_key_parity <= key_parity;
    meta_lane <= match_lane;
    meta_tag <= match_tag;
  end

  // Hit and parity of the two ways of the half. The first way's postings fill slots 0 to 2 and
  // the second way's slots 3, 1 and 2; a token in two ways has postings 1 and 2 in one way only.
  // A packed posting takes the slot that the other way's posting 0 would.
  always_comb begin
    logic [3*POSTING_BITS-1:0] way_postings [2];
    logic [POSTING_BITS-1:0]   way_packed [2];

    for (int way = 0; way < 2; way++) begin
      logic [29:0] field;
      logic        packed_way;
      logic        parity_odd;
      logic        present;
      field = meta_half[way*META_WAY_BITS +: 30];
      packed_way = meta_packed_byte != '0 && meta_packed_upper == 1'(way);
      parity_odd = meta_key_parity ^ (^field[29:1]) ^ (packed_way && ^meta_packed_byte);
      present = meta_way_match[way] && field[0];
      way_hit[way] = present && !parity_odd;
      way_parity_error[way] = present && parity_odd;
      way_postings[way] = way_hit[way] ? field[27:1] : '0;
      way_packed[way] = (way_hit[way] && packed_way) ? {meta_packed_byte[3:0], field[29], meta_packed_byte[7:4]} : '0;
    end
    hit_postings[0 +: POSTING_BITS] = way_postings[0][0 +: POSTING_BITS] | way_packed[1];
    hit_postings[POSTING_BITS +: 2*POSTING_BITS] = way_postings[0][POSTING_BITS +: 2*POSTING_BITS]
                                                   | way_postings[1][POSTING_BITS +: 2*POSTING_BITS];
    hit_postings[3*POSTING_BITS +: POSTING_BITS] = way_postings[1][0 +: POSTING_BITS] | way_packed[0];
  end

  // Response register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= meta_valid || store_response_valid;
    end
  end

  tse_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (meta_valid || store_response_valid),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  // A write's lane and tag are held in the meta stage for the whole write
  always_ff @(posedge response_clk) begin
    rsp_lane <= meta_lane;
    rsp_tag <= meta_tag;
    if (store_response_valid) begin
      rsp_hit <= 1'b0;
      rsp_postings <= '0;
      rsp_status <= store_response_status;
      rsp_parity_error <= 1'b0;
    end else begin
      rsp_hit <= way_hit != '0;
      rsp_postings <= hit_postings;
      rsp_status <= STATUS_LOOKUP;
      rsp_parity_error <= way_parity_error != '0;
    end
  end

  assign pipeline_busy = lookup_valid || match_valid || meta_valid || (rsp_valid && rsp_status == STATUS_LOOKUP);

endmodule
