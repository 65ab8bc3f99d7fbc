// Phrase sequencer and record counter.
// The head group of the reorder window is first decoded into a 4-bit position mask for every
// (lane, query) pair. The next cycle applies all lanes in order to the 32 query vectors, with the
// record ends before lane 0 and after each lane clearing the vectors and the record mask, and builds
// the record words of the records that close. The first word of a group goes to the word register
// at once and any further words wait in a small buffer, which stalls the next group meanwhile.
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
  localparam int WORD_BITS = 66;

  // Decode stage
  logic                    decode_valid;
  logic                    decode_load;
  logic                    decode_clk;
  logic [LANES-1:0]        decode_token_valid;
  logic [ENDS_BITS-1:0]    decode_ends [POINTS];
  logic [POINTS-1:0]       decode_has_end;
  logic [PHRASE_MAX-1:0]   decode_positions [LANES][QUERIES];
  logic [PHRASE_MAX-1:0]   positions [LANES][QUERIES];

  // Loop state
  logic                    loop_fire;
  logic [PHRASE_MAX-1:0]   vector [QUERIES];
  logic [QUERIES-1:0]      mask;
  logic [31:0]             number;

  // Word register and buffer
  logic                    word_free;
  logic [POINTS-1:1]       pending_valid;
  logic                    pending_any;
  logic                    pending_clk;
  logic [WORD_BITS-1:0]    pending_word [1:POINTS-1];

  assign word_free = !word_valid || word_ready;
  assign pending_any = pending_valid != '0;
  assign loop_fire = decode_valid && !pending_any && word_free;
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

  always_ff @(posedge decode_clk) begin
    decode_token_valid <= head_token_valid;
    decode_ends[0] <= head_ends_before;
    decode_has_end[0] <= head_ends_before != '0;
    for (int lane = 0; lane < LANES; lane++) begin
      decode_ends[lane+1] <= head_ends_after[lane*ENDS_BITS +: ENDS_BITS];
      decode_has_end[lane+1] <= head_ends_after[lane*ENDS_BITS +: ENDS_BITS] != '0;
      decode_positions[lane] <= positions[lane];
    end
  end

  // Vector chain over the lanes, with the clears at record ends
  logic [PHRASE_MAX-1:0] vector_next [QUERIES];
  logic [QUERIES-1:0]    mask_next;
  logic [QUERIES-1:0]    point_mask [POINTS];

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
      if (decode_token_valid[lane]) begin
        for (int query = 0; query < QUERIES; query++) begin
          chain[query] = {chain[query][PHRASE_MAX-2:0], 1'b1} & decode_positions[lane][query];
          if (query_enable[query] && chain[query][query_last[query*2 +: 2]]) begin
            accumulated[query] = 1'b1;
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

  // Record numbers at the points. The low byte is added and the carry picks the upper bits, since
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
    for (int point = 0; point < POINTS; point++) begin
      offset[point+1] = offset[point] + OFFSET_BITS'(decode_ends[point]);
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
  logic [POINTS-1:0]    point_record;
  logic [POINTS-1:0]    point_wrap;
  logic [POINTS-1:0]    point_word;
  logic [WORD_BITS-1:0] point_content [POINTS];
  logic [POINTS-1:1]    earlier_word;
  logic                 first_found;
  logic [WORD_BITS-1:0] first_content;

  always_comb begin
    for (int point = 0; point < POINTS; point++) begin
      point_record[point] = decode_has_end[point] && point_mask[point] != '0;
      point_wrap[point] = !past_wrap[point] && past_wrap[point+1];
      point_word[point] = point_record[point] || point_wrap[point];
      if (point_record[point]) begin
        point_content[point] = {1'b0, point_wrap[point], point_number[point], point_mask[point]};
      end else begin
        point_content[point] = {1'b1, 1'b0, 32'h0, KIND_WRAP, 28'h0};
      end
    end

    for (int point = 1; point < POINTS; point++) begin
      earlier_word[point] = (point_word & POINTS'((1 << point) - 1)) != '0;
    end

    first_found = 1'b0;
    first_content = point_content[0];
    for (int point = 0; point < POINTS; point++) begin
      if (point_word[point] && !first_found) begin
        first_found = 1'b1;
        first_content = point_content[point];
      end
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

  // Words after the first of a group
  logic [POINTS-1:1]    pending_first;
  logic [WORD_BITS-1:0] pending_content;

  always_comb begin
    logic found;

    found = 1'b0;
    pending_content = pending_word[1];
    for (int point = 1; point < POINTS; point++) begin
      pending_first[point] = pending_valid[point] && !found;
      if (pending_first[point]) begin
        found = 1'b1;
        pending_content = pending_word[point];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= '0;
    end else if (loop_fire) begin
      pending_valid <= point_word[POINTS-1:1] & earlier_word[POINTS-1:1];
    end else if (word_free) begin
      pending_valid <= pending_valid & ~pending_first;
    end
  end

  tse_clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (loop_fire && decode_has_end[POINTS-1:1] != '0),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    for (int point = 1; point < POINTS; point++) begin
      pending_word[point] <= point_content[point];
    end
  end

  // Word register
  logic                 word_load;
  logic [WORD_BITS-1:0] word_next;

  assign status_ack = status_request && !decode_valid && !pending_any && word_free;

  always_comb begin
    if (pending_any) begin
      word_next = pending_content;
      word_load = word_free;
    end else if (status_ack) begin
      word_next = {1'b1, 1'b0, number, KIND_REPLY, 28'h0};
      word_load = 1'b1;
    end else begin
      word_next = first_content;
      word_load = loop_fire && first_found;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else if (word_free) begin
      word_valid <= word_load;
    end
  end

  always_ff @(posedge clk) begin
    if (word_load) begin
      {word_user, word_wrap_after, word_data} <= word_next;
    end
  end

  assign idle = !decode_valid && !pending_any && !word_valid;

endmodule
