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
  output logic                              status_free,
  input  logic [27:0]                       status_fields,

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

  logic                   decode_valid;
  logic                   decode_load;
  logic                   loop_fire;
  logic                   word_free;
  logic [POINTS-1:0]      word_pending;

  // A group enters the loop when at most one word of the previous group is left and it leaves now
  assign word_free = (word_pending & (word_pending - 1'b1)) == '0
                     && (word_pending == '0 || word_ready);
  assign loop_fire = decode_valid && word_free;
  assign decode_load = head_valid && (!decode_valid || loop_fire);
  assign head_take = decode_load;

  // Record ends before each lane and at each point
  logic [LANES-1:0]       clear_before;
  logic [POINTS-1:0]      head_has_end;
  logic                   head_end_clear;
  logic [OFFSET_BITS-1:0] head_offset [POINTS+1];

  always_comb begin
    head_has_end[0] = head_ends_before != '0;
    for (int lane = 0; lane < LANES; lane++) begin
      head_has_end[lane+1] = head_ends_after[lane*ENDS_BITS +: ENDS_BITS] != '0;
      clear_before[lane] = head_has_end[lane];
    end

    // A clear after the last token of the group empties the vectors for the next group
    head_end_clear = 1'b0;
    for (int point = 0; point < POINTS; point++) begin
      if (head_has_end[point] && (head_token_valid >> point) == '0) begin
        head_end_clear = 1'b1;
      end
    end

    // Record ends counted up to each point, so that the loop adds only once
    head_offset[0] = '0;
    head_offset[1] = OFFSET_BITS'(head_ends_before);
    for (int lane = 0; lane < LANES; lane++) begin
      head_offset[lane+2] = head_offset[lane+1]
                            + OFFSET_BITS'(head_ends_after[lane*ENDS_BITS +: ENDS_BITS]);
    end
  end

  // Posting decode. A record end before a token clears the vectors, which we apply here by
  // dropping positions 1 to 3 of that token, so that the loop has no clear inside its chain.
  logic [PHRASE_MAX-1:0] positions [LANES][QUERIES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [PHRASE_MAX-1:0] posting_mask [POSTINGS];
      logic [QUERY_BITS-1:0] posting_query [POSTINGS];

      for (int posting = 0; posting < POSTINGS; posting++) begin
        posting_query[posting] = head_postings[(lane*POSTINGS + posting)*POSTING_BITS +: QUERY_BITS];
        posting_mask[posting] =
          head_postings[(lane*POSTINGS + posting)*POSTING_BITS + QUERY_BITS +: PHRASE_MAX]
          & {{(PHRASE_MAX-1){!clear_before[lane]}}, 1'b1} & {PHRASE_MAX{head_lookup[lane]}};
      end

      for (int query = 0; query < QUERIES; query++) begin
        positions[lane][query] = '0;
        for (int posting = 0; posting < POSTINGS; posting++) begin
          if (posting_query[posting] == QUERY_BITS'(query)) begin
            positions[lane][query] = positions[lane][query] | posting_mask[posting];
          end
        end
      end
    end
  end

  // Decode register
  logic                   decode_clk;
  logic [LANES-1:0]       decode_token_valid;
  logic [POINTS-1:0]      decode_has_end;
  logic                   decode_end_clear;
  logic [OFFSET_BITS-1:0] decode_offset [1:POINTS];
  logic [PHRASE_MAX-1:0]  decode_positions [LANES][QUERIES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
    end else if (decode_load) begin
      decode_valid <= 1'b1;
    end else if (loop_fire) begin
      decode_valid <= 1'b0;
    end
  end

  // The decode gate opens whenever the register is free, without head_valid from the window. A
  // head that is not complete is then loaded and ignored, since decode_valid stays low.
  tse_clock_gate u_decode_gate (
    .clk       (clk),
    .enable    (!decode_valid || word_free),
    .scan_en   (scan_en),
    .gated_clk (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    decode_token_valid <= head_token_valid;
    decode_has_end <= head_has_end;
    decode_end_clear <= head_end_clear;
    decode_positions <= positions;
    for (int point = 1; point <= POINTS; point++) begin
      decode_offset[point] <= head_offset[point];
    end
  end

  // Loop state
  logic                  state_clk;
  logic [PHRASE_MAX-1:0] vector [QUERIES];
  logic [QUERIES-1:0]    mask;
  logic [31:0]           number;

  // Vector chain over the lanes, and the matches of each token
  logic [PHRASE_MAX-1:0] vector_next [QUERIES];
  logic [QUERIES-1:0]    query_match [LANES];

  always_comb begin
    logic [PHRASE_MAX-1:0] chain [QUERIES];

    chain = vector;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int query = 0; query < QUERIES; query++) begin
        logic [PHRASE_MAX-1:0] shifted;

        // The match is taken from the vector before the shift, one step earlier in the chain
        shifted = {chain[query][PHRASE_MAX-2:0], 1'b1};
        query_match[lane][query] = decode_token_valid[lane] && query_enable[query]
                                   && decode_positions[lane][query][query_last[query*2 +: 2]]
                                   && shifted[query_last[query*2 +: 2]];
        if (decode_token_valid[lane]) begin
          chain[query] = shifted & decode_positions[lane][query];
        end
      end
    end
    for (int query = 0; query < QUERIES; query++) begin
      vector_next[query] = decode_end_clear ? '0 : chain[query];
    end
  end

  // Record masks at the points, cleared after each point with record ends
  logic [QUERIES-1:0] point_mask [POINTS];
  logic [QUERIES-1:0] mask_next;
  logic [LANES-1:0]   lane_match;

  always_comb begin
    logic [QUERIES-1:0] accumulated;

    accumulated = mask;
    for (int point = 0; point < POINTS; point++) begin
      if (point > 0) begin
        accumulated = accumulated | query_match[point-1];
      end
      point_mask[point] = accumulated;
      if (decode_has_end[point]) begin
        accumulated = '0;
      end
    end
    mask_next = accumulated;

    for (int lane = 0; lane < LANES; lane++) begin
      lane_match[lane] = |query_match[lane];
    end
  end

  // Record numbers at the points. The low byte is added and its carry picks the upper bits, since
  // a group never ends more than 255 records.
  logic [OFFSET_BITS:0] low_sum [POINTS+1];
  logic [31:0]          point_number [POINTS+1];
  logic [POINTS:0]      past_wrap;
  logic [23:0]          number_high_next;
  logic                 number_high_ones;

  assign number_high_next = number[31:8] + 1'b1;
  assign number_high_ones = number[31:8] == '1;

  always_comb begin
    for (int point = 0; point <= POINTS; point++) begin
      if (point == 0) begin
        low_sum[point] = {1'b0, number[7:0]};
      end else begin
        low_sum[point] = {1'b0, number[7:0]} + {1'b0, decode_offset[point]};
      end
      point_number[point] = {low_sum[point][OFFSET_BITS] ? number_high_next : number[31:8],
                             low_sum[point][7:0]};
      past_wrap[point] = low_sum[point][OFFSET_BITS] && number_high_ones;
    end
  end

  // Words of the points: a record word for a closing record with a non-empty mask, and a wrap
  // word where record 0xFFFFFFFF closes. A wrap behind a record word of the same point rides on
  // it. Whether a record matched is built from the lane matches rather than the point masks,
  // since it is the latest signal of the loop.
  logic [POINTS-1:0] point_record;
  logic [POINTS-1:0] point_wrap;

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
  end

  // Loop state, clocked when a group enters the loop
  tse_clock_gate u_state_gate (
    .clk       (clk),
    .enable    (loop_fire || number_write || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      vector <= '{default: '0};
      mask <= '0;
      number <= '0;
    end else if (number_write) begin
      number <= number_value;
    end else begin
      vector <= vector_next;
      mask <= mask_next;
      number <= point_number[POINTS];
    end
  end

  // Word registers, one a point, loaded with the whole group so that the choice of the next word
  // to send is made from registers in the following cycle. A status reply uses point 0 and keeps
  // the status counters of its command in the mask field.
  logic [POINTS-1:0]  word_record;
  logic [POINTS-1:0]  word_wrap;
  logic               word_reply;
  logic [31:0]        word_number [POINTS];
  logic [QUERIES-1:0] word_mask [POINTS];
  logic [POINTS-1:0]  word_select;

  always_comb begin
    logic found;

    found = 1'b0;
    for (int point = 0; point < POINTS; point++) begin
      word_select[point] = word_pending[point] && !found;
      found = found || word_pending[point];
    end
  end

  // A reply is taken while the decode register and the word registers are empty. It does not
  // wait on word_ready, which comes from the output queue at the east edge, because status_free
  // goes on to the input slice's load enables at the west edge in the same cycle.
  logic status_ack;

  assign status_free = !decode_valid && word_pending == '0;
  assign status_ack = status_request && status_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_pending <= '0;
      word_reply <= 1'b0;
    end else if (loop_fire) begin
      word_pending <= point_record | point_wrap;
      word_reply <= 1'b0;
    end else if (status_ack) begin
      word_pending <= POINTS'(1);
      word_reply <= 1'b1;
    end else if (word_ready) begin
      word_pending <= word_pending & ~word_select;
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
    logic               word_clk;
    logic               word_load;
    logic [QUERIES-1:0] mask_load;
    logic [31:0]        number_q;
    logic [QUERIES-1:0] mask_q;

    // Only points with record ends can have a word. A reply is taken only while the decode
    // register is empty, so the mask field's source is picked by decode_valid, a register, rather
    // than by status_ack, which settles late in the cycle.
    if (point == 0) begin : g_reply
      assign word_load = (loop_fire && decode_has_end[point]) || status_ack;
      assign mask_load = decode_valid ? point_mask[point] : QUERIES'(status_fields);
    end else begin : g_record
      assign word_load = loop_fire && decode_has_end[point];
      assign mask_load = point_mask[point];
    end

    tse_clock_gate u_gate (
      .clk       (clk),
      .enable    (word_load),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      number_q <= point_number[point];
      mask_q <= mask_load;
    end

    assign word_number[point] = number_q;
    assign word_mask[point] = mask_q;
  end

  // Word to the output queue. A wrap word takes the live counters, because the barrier holds
  // back every command until it has left.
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
          word_data = {word_number[point], KIND_REPLY, word_mask[point][27:0]};
        end else begin
          word_user = 1'b1;
          word_data = {32'h0, KIND_WRAP, status_fields};
        end
      end
    end
  end

  assign word_valid = word_pending != '0;
  assign idle = !decode_valid && word_pending == '0;

endmodule
