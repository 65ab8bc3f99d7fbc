// Group issue into the lane request registers.
// A token group from the hash stage issues as a whole when every token that needs a lookup holds
// a credit for its bank, the reorder window has a free slot and every bank's result store has room
// for the group's lookups there, so groups keep their order. Each lookup takes the next entries of
// its bank's store in lane order, and the entry travels in the tag. The lane request registers
// drive the request links of all eight banks directly, with one valid bit for each (lane, bank)
// pair. Configuration writes use lane 0 while the configuration barrier holds the token stream.
module tse_issue
  import tse_pkg::*;
  import tse_store_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Token groups from the hash stage
  input  logic                          group_valid,
  output logic                          group_ready,
  input  logic [ENDS_BITS-1:0]          group_ends_before,
  input  logic [LANES-1:0]              token_valid,
  input  logic [LANES-1:0]              token_overlong,
  input  logic [LANES*KEY_BITS-1:0]     token_key,
  input  logic [LANES*LEN_BITS-1:0]     token_length,
  input  logic [LANES*ENDS_BITS-1:0]    token_ends_after,
  input  logic [LANES*BANK_BITS-1:0]    token_bank,

  // Configuration writes on lane 0
  input  logic                          cfg_write_valid,
  output logic                          cfg_write_ready,
  input  logic [KEY_BITS-1:0]           cfg_write_key,
  input  logic [LEN_BITS-1:0]           cfg_write_length,
  input  logic [POSTING_BITS-1:0]       cfg_write_posting,
  input  logic [BANK_BITS-1:0]          cfg_write_bank,
  input  logic [TAG_BITS-1:0]           cfg_write_tag,

  // Reorder window allocation
  input  logic                          window_free,
  output logic                          alloc_valid,
  output logic [ENDS_BITS-1:0]          alloc_ends_before,
  output logic [LANES-1:0]              alloc_token_valid,
  output logic [LANES-1:0]              alloc_lookup,
  output logic [LANES*ENDS_BITS-1:0]    alloc_ends_after,
  output logic [LANES*BANK_BITS-1:0]    alloc_bank,
  output logic [LANES*STORE_BITS-1:0]   alloc_entry,

  // Store entries taken by the head register
  input  logic [BANKS*RELEASE_BITS-1:0] store_release,

  // Request links, the valid bit of lane l to bank b at b*LANES + l
  output logic [BANKS*LANES-1:0]        req_valid,
  output logic [LANES*KEY_BITS-1:0]     req_key,
  output logic [LANES*LEN_BITS-1:0]     req_length,
  output logic [LANES*TAG_BITS-1:0]     req_tag,
  output logic [LANES-1:0]              req_write,
  output logic [LANES*POSTING_BITS-1:0] req_posting,
  input  logic [BANKS*LANES-1:0]        credit_return,

  output logic                          busy
);

  localparam int CREDIT_BITS = $clog2(QUEUE_DEPTH + 1);

  logic [LANES-1:0]       lookup;
  logic [BANKS-1:0]       lane_bank [LANES];
  logic [BANKS*LANES-1:0] has_credit;
  logic [LANES-1:0]       lane_credit_ok;
  logic [BANKS-1:0]       cfg_bank_select;
  logic                   issue;
  logic                   cfg_fire;
  logic [BANKS*LANES-1:0] request_next;
  logic [LANES-1:0]       lane_load;
  logic [LANES-1:0]       lane_clk;
  logic [BANKS*LANES-1:0] credit_return_q;
  logic [CREDIT_BITS-1:0] credit_count [BANKS*LANES];

  // Tokens that need a lookup, and their banks one-hot
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lookup[lane] = token_valid[lane] && !token_overlong[lane];
      lane_bank[lane] = BANKS'(1) << token_bank[lane*BANK_BITS +: BANK_BITS];
    end
  end

  assign cfg_bank_select = BANKS'(1) << cfg_write_bank;

  // Credit check
  always_comb begin
    for (int index = 0; index < BANKS*LANES; index++) begin
      has_credit[index] = credit_count[index] != '0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_credit_ok[lane] = !lookup[lane];
      for (int bank = 0; bank < BANKS; bank++) begin
        if (lane_bank[lane][bank] && has_credit[bank*LANES + lane]) begin
          lane_credit_ok[lane] = 1'b1;
        end
      end
    end
  end

  // Store entries: the next free one and the count in use for each bank. The issue rule sits on the
  // ready chain back to the input slice, so it reads only registered flags: room for one to four
  // more lookups in each store, and the next entry plus 0 to 3 for the lanes' ranks.
  logic [STORE_BITS-1:0]   store_next [BANKS];
  logic [STORE_BITS-1:0]   store_next_plus [BANKS][LANES];
  logic [STORE_BITS:0]     store_used [BANKS];
  logic [RELEASE_BITS-1:0] release_q [BANKS];
  logic [RELEASE_BITS-1:0] bank_need [BANKS];
  logic [LANES:1]          bank_need_at_least [BANKS];
  logic [BANKS-1:0]        bank_room;
  logic [LANES-1:0]        lane_rank [LANES];
  logic [STORE_BITS-1:0]   lane_entry [LANES];
  logic [LANES-1:0]        store_room [BANKS];
  logic [STORE_BITS:0]     store_used_next [BANKS];

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [LANES-1:0] hits;

      for (int lane = 0; lane < LANES; lane++) begin
        hits[lane] = lookup[lane] && lane_bank[lane][bank];
      end
      bank_need[bank] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        bank_need[bank] = bank_need[bank] + RELEASE_BITS'(hits[lane]);
      end
      for (int count = 1; count <= LANES; count++) begin
        bank_need_at_least[bank][count] = 1'b0;
        for (int mask = 1; mask < 2**LANES; mask++) begin
          if ($countones(mask) == count && (hits & LANES'(mask)) == LANES'(mask)) begin
            bank_need_at_least[bank][count] = 1'b1;
          end
        end
      end
      bank_room[bank] = 1'b1;
      for (int count = 1; count <= LANES; count++) begin
        if (bank_need_at_least[bank][count] && !store_room[bank][count-1]) begin
          bank_room[bank] = 1'b0;
        end
      end
    end

    // A lane's rank is the number of lower lanes that look up in its bank, one-hot
    for (int lane = 0; lane < LANES; lane++) begin
      logic [LANES-1:0] same;

      same = '0;
      for (int lower = 0; lower < lane; lower++) begin
        same[lower] = lookup[lower] && (lane_bank[lower] & lane_bank[lane]) != '0;
      end
      for (int rank = 0; rank < LANES; rank++) begin
        lane_rank[lane][rank] = 1'b0;
        for (int mask = 0; mask < 2**LANES; mask++) begin
          if ($countones(mask) == rank && same == LANES'(mask)) begin
            lane_rank[lane][rank] = 1'b1;
          end
        end
      end
      lane_entry[lane] = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int rank = 0; rank < LANES; rank++) begin
          if (lane_bank[lane][bank] && lane_rank[lane][rank]) begin
            lane_entry[lane] = lane_entry[lane] | store_next_plus[bank][rank];
          end
        end
      end
    end
  end

  // Issue rule: the whole group or nothing, and configuration writes first
  assign group_ready = window_free && (&lane_credit_ok) && (&bank_room) && !cfg_write_valid;
  assign issue = group_valid && group_ready;

  always_comb begin
    cfg_write_ready = 1'b0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (cfg_bank_select[bank] && has_credit[bank*LANES]) begin
        cfg_write_ready = 1'b1;
      end
    end
  end

  assign cfg_fire = cfg_write_valid && cfg_write_ready;

  // Window allocation at the same edge as the lane request registers
  assign alloc_valid = issue;
  assign alloc_ends_before = group_ends_before;
  assign alloc_token_valid = token_valid;
  assign alloc_lookup = lookup;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      alloc_ends_after[lane*ENDS_BITS +: ENDS_BITS] =
        token_ends_after[lane*ENDS_BITS +: ENDS_BITS] & {ENDS_BITS{token_valid[lane]}};
      alloc_entry[lane*STORE_BITS +: STORE_BITS] = lane_entry[lane];
    end
  end

  assign alloc_bank = token_bank;

  // Counts with and without this cycle's issue, so that the issue only picks between them
  logic [STORE_BITS:0] store_used_kept [BANKS];
  logic [STORE_BITS:0] store_used_taken [BANKS];
  logic [LANES-1:0]    store_room_kept [BANKS];
  logic [LANES-1:0]    store_room_taken [BANKS];

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      store_used_kept[bank] = store_used[bank] - (STORE_BITS+1)'(release_q[bank]);
      store_used_taken[bank] = store_used_kept[bank] + (STORE_BITS+1)'(bank_need[bank]);
      for (int count = 1; count <= LANES; count++) begin
        store_room_kept[bank][count-1] = store_used_kept[bank] <= (STORE_BITS+1)'(STORE_ENTRIES - count);
        store_room_taken[bank][count-1] = store_used_taken[bank] <= (STORE_BITS+1)'(STORE_ENTRIES - count);
      end
      store_used_next[bank] = issue ? store_used_taken[bank] : store_used_kept[bank];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        store_next[bank] <= '0;
        for (int rank = 0; rank < LANES; rank++) begin
          store_next_plus[bank][rank] <= STORE_BITS'(rank);
        end
        store_used[bank] <= '0;
        store_room[bank] <= '1;
        release_q[bank] <= '0;
      end
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        release_q[bank] <= store_release[bank*RELEASE_BITS +: RELEASE_BITS];
        if (issue) begin
          store_next[bank] <= store_next[bank] + STORE_BITS'(bank_need[bank]);
          for (int rank = 0; rank < LANES; rank++) begin
            store_next_plus[bank][rank] <= store_next[bank] + STORE_BITS'(bank_need[bank]) + STORE_BITS'(rank);
          end
        end
        store_used[bank] <= store_used_next[bank];
        store_room[bank] <= issue ? store_room_taken[bank] : store_room_kept[bank];
      end
    end
  end

  // Valid bits of the next cycle, one for each (lane, bank)
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        request_next[bank*LANES + lane] = issue && lookup[lane] && lane_bank[lane][bank];
      end
      request_next[bank*LANES] = request_next[bank*LANES] || (cfg_fire && cfg_bank_select[bank]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= '0;
    end else begin
      req_valid <= request_next;
    end
  end

  // Lane request registers, clocked only when the lane sends
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_load[lane] = issue && lookup[lane];
    end
    lane_load[0] = lane_load[0] || cfg_fire;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [KEY_BITS-1:0] key_q;
    logic [LEN_BITS-1:0] length_q;
    logic [TAG_BITS-1:0] tag_q;

    tse_clock_gate u_gate (
      .clk       (clk),
      .enable    (lane_load[lane]),
      .scan_en   (scan_en),
      .gated_clk (lane_clk[lane])
    );

    if (lane == 0) begin : g_config
      logic                    write_q;
      logic [POSTING_BITS-1:0] posting_q;

      // A configuration write never meets an issuing group
      always_ff @(posedge lane_clk[lane]) begin
        if (cfg_write_valid) begin
          key_q <= cfg_write_key;
          length_q <= cfg_write_length;
          tag_q <= cfg_write_tag;
          write_q <= 1'b1;
          posting_q <= cfg_write_posting;
        end else begin
          key_q <= token_key[0 +: KEY_BITS];
          length_q <= token_length[0 +: LEN_BITS];
          tag_q <= {1'b0, lane_entry[lane]};
          write_q <= 1'b0;
          posting_q <= '0;
        end
      end

      assign req_write[lane] = write_q;
      assign req_posting[lane*POSTING_BITS +: POSTING_BITS] = posting_q;
    end else begin : g_lookup
      always_ff @(posedge lane_clk[lane]) begin
        key_q <= token_key[lane*KEY_BITS +: KEY_BITS];
        length_q <= token_length[lane*LEN_BITS +: LEN_BITS];
        tag_q <= {1'b0, lane_entry[lane]};
      end

      // Lanes above 0 carry lookups only
      assign req_write[lane] = 1'b0;
      assign req_posting[lane*POSTING_BITS +: POSTING_BITS] = '0;
    end

    assign req_key[lane*KEY_BITS +: KEY_BITS] = key_q;
    assign req_length[lane*LEN_BITS +: LEN_BITS] = length_q;
    assign req_tag[lane*TAG_BITS +: TAG_BITS] = tag_q;
  end

  // Credits: returns are registered once here, then counted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return_q <= '0;
    end else begin
      credit_return_q <= credit_return;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int index = 0; index < BANKS*LANES; index++) begin
        credit_count[index] <= CREDIT_BITS'(QUEUE_DEPTH);
      end
    end else begin
      for (int index = 0; index < BANKS*LANES; index++) begin
        credit_count[index] <= credit_count[index] - CREDIT_BITS'(request_next[index])
                                                    + CREDIT_BITS'(credit_return_q[index]);
      end
    end
  end

  assign busy = |req_valid;

  // Store bounds
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_store_check
    for (genvar count = 1; count <= LANES; count++) begin : g_room
      assert property (@(posedge clk) disable iff (!rst_n)
                       store_room[bank][count-1] == (store_used[bank] <= (STORE_BITS+1)'(STORE_ENTRIES - count)));
    end
    for (genvar rank = 0; rank < LANES; rank++) begin : g_next
      assert property (@(posedge clk) disable iff (!rst_n)
                       store_next_plus[bank][rank] == store_next[bank] + STORE_BITS'(rank));
    end
    assert property (@(posedge clk) disable iff (!rst_n)
                     store_used[bank] <= (STORE_BITS+1)'(STORE_ENTRIES));
    assert property (@(posedge clk) disable iff (!rst_n)
                     (STORE_BITS+1)'(release_q[bank]) <= store_used[bank]);
  end

  // Credit bounds
  for (genvar index = 0; index < BANKS*LANES; index++) begin : g_credit_check
    assert property (@(posedge clk) disable iff (!rst_n)
                     credit_count[index] <= CREDIT_BITS'(QUEUE_DEPTH));
    assert property (@(posedge clk) disable iff (!rst_n)
                     request_next[index] |-> has_credit[index]);
  end

endmodule
