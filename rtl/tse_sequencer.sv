// Phrase sequencer and record counter.
// The head group of the reorder window is first decoded into a 4-bit position mask for every
// (lane, query) pair. The next cycle applies all lanes in order to the 32 query vectors, with the
// record ends before lane 0 and after each lane clearing the vectors and the record mask, and
// registers the word of every record-end point of the group. These words leave one a cycle, and
// the next group waits only while more than one of them is left.
module tse_sequencer
  import tse_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // Head group of the reorder window
  input  logic                              head_valid,
  output logic                              head_take,
  input  logic [ENDS_BITS-1:0]              head_ends_before,
  input  logic [LANES-1:0]                  head_token_valid,
  input  logic [LANES-1:0]                  head_lookup,
  input  logic [LANES*ENDS_BITS-1:0]        head_ends_after,
  input  logic [LANES*RSP_POSTING_BITS-1:0] head_postings,

  // Query settings, phrase length less one
  input  logic [QUERIES-1:0]                query_enable,
  input  logic [QUERIES*2-1:0]              query_last,

  // Configuration commands
  input  logic                              number_write,
  input  logic [31:0]                       number_value,
  input  logic                              status_request,
  output logic                              status_ack,

  // Record and status words to the output queue
  output logic                              word_valid,
  input  logic                              word_ready,
  output logic                              word_user,
  output logic [63:0]                       word_data,
  output logic                              word_wrap_after,

  output logic                              idle
);

  // Record-end points: 0 before lane 0, and l + 1 after lane l
  localparam int POINTS = LANES + 1;
  localparam int OFFSET_BITS = 8;

  // Decode stage
  logic                    decode_valid;
  logic                    decode_load;
  logic                    decode_clk;
  logic [LANES-1:0]        decode_token_valid;
  logic [OFFSET_BITS-1:0]  decode_offset [1:POINTS];
  logic [POINTS-1:0]       decode_has_end;
  logic [PHRASE_MAX-1:0]   decode_positions [LANES][QUERIES];
  logic [PHRASE_MAX-1:0]   positions [LANES][QUERIES];

  // Loop state
  logic                    loop_fire;
  logic [PHRASE_MAX-1:0]   vector [QUERIES];
  logic [QUERIES-1:0]      mask;
  logic [31:0]             number;

  logic                    word_free;

  assign loop_fire = decode_valid && word_free;
  assign decode_load = head_valid && (!decode_valid || loop_fire);
  assign head_take = decode_load;

  // Posting decode
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int query = 0; query < QUERIES; query++) begin
        positions[lane][query] = '0;
        for (int posting = 0; posting < POSTINGS; posting++) begin
          if (head_lookup[lane]
              && head_postings[(lane*POSTINGS + posting)*POSTING_BITS +: QUERY_BITS]
                 == QUERY_BITS'(query)) begin
            positions[lane][query] = positions[lane][query]
              | head_postings[(lane*POSTINGS + posting)*POSTING_BITS + QUERY_BITS +: PHRASE_MAX];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
    end else if (decode_load) begin
      decode_valid <= 1'b1;
    end else if (loop_fire) begin
      decode_valid <= 1'b0;
    end
  end

  tse_clock_gate u_decode_gate (
    .clk       (clk),
    .enable    (decode_load),
    .scan_en   (scan_en),
    .gated_clk (decode_clk)
  );

  // Record ends counted up to each point, so that the loop adds only once
  logic [OFFSET_BITS-1:0] head_offset [POINTS+1];

  always_comb begin
    head_offset[0] = '0;
    head_offset[1] = OFFSET_BITS'(head_ends_before);
    for (int lane = 0; lane < LANES; lane++) begin
      head_offset[lane+2] = head_offset[lane+1]
                            + OFFSET_BITS'(head_ends_after[lane*ENDS_BITS +: ENDS_BITS]);
    end
  end

  always_ff @(posedge decode_clk) begin
    decode_token_valid <= head_token_valid;
    decode_has_end[0] <= head_ends_before != '0;
    for (int lane = 0; lane < LANES; lane++) begin
      decode_has_end[lane+1] <= head_ends_after[lane*ENDS_BITS +: ENDS_BITS] != '0;
      decode_positions[lane] <= positions[lane];
    end
    for (int point = 1; point <= POINTS; point++) begin
      decode_offset[point] <= head_offset[point];
    end
  end

  // Vector chain over the lanes, with the clears at record ends
  logic [PHRASE_MAX-1:0] vector_next [QUERIES];
  logic [QUERIES-1:0]    mask_next;
  logic [QUERIES-1:0]    point_mask [POINTS];
  logic [LANES-1:0]      lane_match;

  always_comb begin
    logic [PHRASE_MAX-1:0] chain [QUERIES];
    logic [QUERIES-1:0]    accumulated;

    chain = vector;
    accumulated = mask;
    point_mask[0] = accumulated;
    if (decode_has_end[0]) begin
      chain = '{default: '0};
      accumulated = '0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_match[lane] = 1'b0;
      if (decode_token_valid[lane]) begin
        for (int query = 0; query < QUERIES; query++) begin
          chain[query] = {chain[query][PHRASE_MAX-2:0], 1'b1} & decode_positions[lane][query];
          if (query_enable[query] && chain[query][query_last[query*2 +: 2]]) begin
            accumulated[query] = 1'b1;
            lane_match[lane] = 1'b1;
          end
        end
      end
      point_mask[lane+1] = accumulated;
      if (decode_has_end[lane+1]) begin
        chain = '{default: '0};
        accumulated = '0;
      end
    end
    vector_next = chain;
    mask_next = accumulated;
  end

  // Record numbers at the points. The low byte is added and its carry picks the upper bits, since
  // a group never ends more than 255 records.
  logic [OFFSET_BITS-1:0] offset [POINTS+1];
  logic [OFFSET_BITS:0]   low_sum [POINTS+1];
  logic [31:0]            point_number [POINTS+1];
  logic [POINTS:0]        past_wrap;
  logic [23:0]            number_high_next;
  logic                   number_high_ones;

  assign number_high_next = number[31:8] + 1'b1;
  assign number_high_ones = number[31:8] == '1;

  always_comb begin
    offset[0] = '0;
    for (int point = 1; point <= POINTS; point++) begin
      offset[point] = decode_offset[point];
    end
    for (int point = 0; point <= POINTS; point++) begin
      low_sum[point] = {1'b0, number[7:0]} + {1'b0, offset[point]};
      point_number[point] = {low_sum[point][OFFSET_BITS] ? number_high_next : number[31:8],
                             low_sum[point][7:0]};
      past_wrap[point] = low_sum[point][OFFSET_BITS] && number_high_ones;
    end
  end

  // Words of the points: a record word for a closing record with a non-empty mask, and a wrap
  // word where record 0xFFFFFFFF closes. A wrap behind a record word of the same point rides on it.
  logic [POINTS-1:0] point_record;
  logic [POINTS-1:0] point_wrap;

  // A point closes a matching record when a token since the last record end matched, or when the
  // mask was already set and no end came before it. Built from the lane matches rather than the
  // point masks, since this is the latest signal of the loop.
  logic [POINTS-1:0] point_word;
  logic              group_single;

  always_comb begin
    logic live;

    live = mask != '0;
    for (int point = 0; point < POINTS; point++) begin
      if (point > 0) begin
        live = live || lane_match[point-1];
      end
      point_record[point] = decode_has_end[point] && live;
      if (decode_has_end[point]) begin
        live = 1'b0;
      end
      point_wrap[point] = !past_wrap[point] && past_wrap[point+1];
    end
    point_word = point_record | point_wrap;

    // At most one word, with the last point tested last
    group_single = 1'b1;
    for (int point = 0; point < POINTS - 1; point++) begin
      for (int other = point + 1; other < POINTS - 1; other++) begin
        if (point_word[point] && point_word[other]) begin
          group_single = 1'b0;
        end
      end
    end
    if (point_word[POINTS-1] && point_word[POINTS-2:0] != '0) begin
      group_single = 1'b0;
    end
  end

  // Loop state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vector <= '{default: '0};
      mask <= '0;
      number <= '0;
    end else begin
      if (loop_fire) begin
        vector <= vector_next;
        mask <= mask_next;
      end
      if (number_write) begin
        number <= number_value;
      end else if (loop_fire) begin
        number <= point_number[POINTS];
      end
    end
  end

  // Word registers, one a point, loaded with the whole group so that the choice of the next word
  // to send is made from registers in the following cycle. A status reply uses point 0.
  logic [POINTS-1:0] word_pending;
  logic [POINTS-1:0] word_record;
  logic [POINTS-1:0] word_wrap;
  logic              word_reply;
  logic [31:0]       word_number [POINTS];
  logic [QUERIES-1:0] word_mask [POINTS];
  logic [POINTS-1:0] word_select;
  logic [POINTS-1:0] word_clk;

  always_comb begin
    logic found;

    found = 1'b0;
    for (int point = 0; point < POINTS; point++) begin
      word_select[point] = word_pending[point] && !found;
      found = found || word_pending[point];
    end
  end

  // The next group may start while the last word of the current one leaves. Whether at most one
  // word is left is kept in a register of its own, since loop_fire enables the whole loop state.
  logic [POINTS-1:0] pending_next;
  logic              word_last;

  assign word_free = word_last && (word_pending == '0 || word_ready);
  assign status_ack = status_request && !decode_valid && word_free;

  always_comb begin
    if (loop_fire) begin
      pending_next = point_word;
    end else if (status_ack) begin
      pending_next = POINTS'(1);
    end else if (word_ready) begin
      pending_next = word_pending & ~word_select;
    end else begin
      pending_next = word_pending;
    end
  end

  logic [POINTS-1:0] pending_left;

  assign pending_left = word_pending & ~word_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_pending <= '0;
      word_last <= 1'b1;
      word_reply <= 1'b0;
    end else begin
      word_pending <= pending_next;
      if (loop_fire) begin
        word_last <= group_single;
      end else if (status_ack) begin
        word_last <= 1'b1;
      end else if (word_ready) begin
        word_last <= (pending_left & (pending_left - 1'b1)) == '0;
      end
      if (loop_fire) begin
        word_reply <= 1'b0;
      end else if (status_ack) begin
        word_reply <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (loop_fire) begin
      word_record <= point_record;
      word_wrap <= point_wrap;
    end else if (status_ack) begin
      word_record[0] <= 1'b0;
      word_wrap[0] <= 1'b0;
    end
  end

  for (genvar point = 0; point < POINTS; point++) begin : g_word
    logic [31:0]        number_q;
    logic [QUERIES-1:0] mask_q;

    if (point == 0) begin : g_reply
      tse_clock_gate u_gate (
        .clk       (clk),
        .enable    ((loop_fire && decode_has_end[point]) || status_ack),
        .scan_en   (scan_en),
        .gated_clk (word_clk[point])
      );
    end else begin : g_record
      tse_clock_gate u_gate (
        .clk       (clk),
        .enable    (loop_fire && decode_has_end[point]),
        .scan_en   (scan_en),
        .gated_clk (word_clk[point])
      );
    end

    always_ff @(posedge word_clk[point]) begin
      number_q <= point_number[point];
      mask_q <= point_mask[point];
    end

    assign word_number[point] = number_q;
    assign word_mask[point] = mask_q;
  end

  // Word to the output queue
  always_comb begin
    word_user = 1'b0;
    word_wrap_after = 1'b0;
    word_data = '0;
    for (int point = 0; point < POINTS; point++) begin
      if (word_select[point]) begin
        if (word_record[point]) begin
          word_wrap_after = word_wrap[point];
          word_data = {word_number[point], word_mask[point]};
        end else if (point == 0 && word_reply) begin
          word_user = 1'b1;
          word_data = {word_number[point], KIND_REPLY, 28'h0};
        end else begin
          word_user = 1'b1;
          word_data = {32'h0, KIND_WRAP, 28'h0};
        end
      end
    end
  end

  assign word_valid = word_pending != '0;
  assign idle = !decode_valid && word_pending == '0;

endmodule
