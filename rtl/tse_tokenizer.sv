// The tokenizer cuts each log beat into tokens at the delimiter bytes and emits up to LANES of them a
// cycle as one token group, each token left-aligned in its key with its length and the record ends
// that follow it. Stage 1 classifies the bytes and counts run starts and record-end bytes, stage 2
// picks the run of each lane by its rank and holds the beat while it needs further groups, and
// stage 3 shifts each run down into its key, reading a skid entry that keeps a stage 2 word while
// the output register waits. A token still open at the end of a beat is kept as the raw beat with
// its start and length, and lane 0 joins it to the head of the next beat.
module tse_tokenizer
  import tse_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // Log beats
  input  logic                       beat_valid,
  output logic                       beat_ready,
  input  logic [127:0]               beat_data,
  input  logic [15:0]                beat_keep,
  input  logic                       beat_last,

  // Configuration
  input  logic [63:0]                delimiters,
  input  logic [7:0]                 record_end,

  // Token groups
  output logic                       group_valid,
  input  logic                       group_ready,
  output logic [ENDS_BITS-1:0]       group_ends_before,
  output logic [LANES-1:0]           token_valid,
  output logic [LANES-1:0]           token_overlong,
  output logic [LANES*KEY_BITS-1:0]  token_key,
  output logic [LANES*LEN_BITS-1:0]  token_length,
  output logic [LANES*ENDS_BITS-1:0] token_ends_after,

  output logic                       busy
);

  localparam int BYTES = 16;
  localparam int PAIRS = BYTES / 2;
  localparam int DELIMITERS = 8;
  localparam int POSITION_BITS = 4;
  localparam int START_BITS = 4;
  localparam int RANK_BITS = 5;
  localparam int GROUP_BITS = 2;
  localparam int SELECTORS = LANES + 1;

  // Lowest beat position at which the token of lane or selector `index` can start: token rank r
  // starts at 2r - 1 or later, because each earlier token needs a byte and a delimiter.
  function automatic int first_position(input int index);
    return (index == 0) ? 0 : 2 * index - 1;
  endfunction

  // Handshake between the stages
  logic                  s1_valid;
  logic [GROUP_BITS-1:0] s1_group;
  logic                  s1_last_group;
  logic                  s1_load;
  logic                  s1_leave;
  logic                  s2_valid;
  logic                  s2_emits;
  logic                  s2_last_group;
  logic                  s2_open;
  logic                  skid_valid;
  logic                  skid_load;
  logic                  s3_valid;
  logic                  s3_emits;
  logic                  s3_last_group;
  logic                  s3_open;
  logic                  s3_load;
  logic                  s3_leave;
  logic                  carry_load;

  assign s3_open = !group_valid || group_ready;
  assign s3_valid = skid_valid || s2_valid;
  assign s3_load = s3_valid && s3_emits && s3_open;
  assign s3_leave = s3_valid && (s3_open || !s3_emits);
  assign s2_open = !s2_valid || !skid_valid;
  assign s1_leave = s1_valid && s2_open;
  assign beat_ready = !s1_valid || (s2_open && s1_last_group);
  assign s1_load = beat_valid && beat_ready;
  assign busy = s1_valid || s2_valid || skid_valid || group_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_group <= '0;
      s2_valid <= 1'b0;
      skid_valid <= 1'b0;
      group_valid <= 1'b0;
    end else begin
      if (beat_ready) begin
        s1_valid <= beat_valid;
      end
      if (s1_load) begin
        s1_group <= '0;
      end else if (s1_leave && !s1_last_group) begin
        s1_group <= s1_group + 1'b1;
      end
      if (s2_open) begin
        s2_valid <= s1_valid;
      end
      skid_valid <= s3_valid && s3_emits && !s3_open;
      if (s3_open) begin
        group_valid <= s3_valid && s3_emits;
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Stage 1: byte classes and counts

  logic [BYTES-1:0] delimiter_byte;
  logic [BYTES-1:0] record_byte;
  logic [BYTES-1:0] token_byte;
  logic [BYTES-1:0] run_start;
  logic [BYTES-1:0] last_kept;

  always_comb begin
    for (int i = 0; i < BYTES; i++) begin
      delimiter_byte[i] = (beat_data[8*i +: 8] == 8'h00) || (beat_data[8*i +: 8] == record_end);
      for (int k = 0; k < DELIMITERS; k++) begin
        if (beat_data[8*i +: 8] == delimiters[8*k +: 8]) begin
          delimiter_byte[i] = 1'b1;
        end
      end
      record_byte[i] = beat_keep[i] && (beat_data[8*i +: 8] == record_end);
    end
  end

  assign token_byte = beat_keep & ~delimiter_byte;
  assign run_start = token_byte & ~{token_byte[BYTES-2:0], 1'b0};
  assign last_kept = beat_keep & ~{1'b0, beat_keep[BYTES-1:1]};

  // Run starts and record-end bytes up to the end of each byte pair. Stage 2 needs the counts only
  // at token bytes: two neighbouring bytes never both start a run, and a token byte is never a
  // record end, so the count at the end of the pair is the count at either of its token bytes.
  logic [PAIRS-1:0][START_BITS-1:0] start_count;
  logic [PAIRS-1:0][ENDS_BITS-1:0]  record_count;

  always_comb begin
    for (int j = 0; j < PAIRS; j++) begin
      start_count[j] = START_BITS'(run_start[2*j] || run_start[2*j+1]);
      record_count[j] = ENDS_BITS'(record_byte[2*j]) + ENDS_BITS'(record_byte[2*j+1]);
    end
    for (int level = 0; level < 3; level++) begin
      for (int j = 0; j < PAIRS; j++) begin
        if (((j >> level) & 1) == 1) begin
          start_count[j] = start_count[j] + start_count[((j >> level) << level) - 1];
          record_count[j] = record_count[j] + record_count[((j >> level) << level) - 1];
        end
      end
    end
  end

  // Last kept byte
  logic [POSITION_BITS-1:0] last_position;

  always_comb begin
    last_position = '0;
    for (int i = 0; i < BYTES; i++) begin
      if (last_kept[i]) begin
        last_position = last_position | POSITION_BITS'(i);
      end
    end
  end

  // Stage 1 register
  logic                             s1_clk;
  logic [8*BYTES-1:0]               s1_data;
  logic [BYTES-1:0]                 s1_token_byte;
  logic [BYTES-1:0]                 s1_run_start;
  logic [PAIRS-1:0][START_BITS-1:0] s1_start_count;
  logic [PAIRS-1:0][ENDS_BITS-1:0]  s1_record_count;
  logic [POSITION_BITS-1:0]         s1_last_position;
  logic                             s1_any_kept;
  logic                             s1_last;
  logic                             s1_last_record;
  logic                             s1_partial;

  // Each stage register's gate opens whenever the stage can take a beat, with or without one, so
  // that its enable is the stage's ready alone. The data is read only under the stage's valid flag.
  tse_clock_gate u_s1_gate (
    .clk       (clk),
    .enable    (beat_ready),
    .scan_en   (scan_en),
    .gated_clk (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_data <= beat_data;
    s1_token_byte <= token_byte;
    s1_run_start <= run_start;
    s1_start_count <= start_count;
    s1_record_count <= record_count;
    s1_last_position <= last_position;
    s1_any_kept <= beat_keep[0];
    s1_last <= beat_last;
    s1_last_record <= |(record_byte & last_kept);
    s1_partial <= |(token_byte & last_kept) && !beat_last;
  end

  // ---------------------------------------------------------------------------------------------
  // Stage 2: lanes by rank

  // State of the stream before the beat in stage 1
  logic carry_active;
  logic last_byte_record_end;

  // A token carried in from earlier beats ends at this beat's first byte without taking any of its
  // bytes (separate), or takes the head run of the beat, or runs on through the whole beat.
  logic                  separate;
  logic                  continuing;
  logic [RANK_BITS-1:0]  token_count;
  logic                  tlast_record;
  logic [ENDS_BITS-1:0]  record_total;
  logic [RANK_BITS-1:0]  group_base;

  assign separate = carry_active && (s1_any_kept ? !s1_token_byte[0] : s1_last);
  assign continuing = carry_active && s1_token_byte[0] && s1_partial
                      && (s1_start_count[PAIRS-1] == START_BITS'(1));
  assign token_count = RANK_BITS'(s1_start_count[PAIRS-1]) - RANK_BITS'(s1_partial)
                       + RANK_BITS'(separate);
  assign tlast_record = s1_last && !(s1_any_kept ? s1_last_record : last_byte_record_end);
  assign record_total = s1_record_count[PAIRS-1] + ENDS_BITS'(tlast_record);
  assign group_base = RANK_BITS'(s1_group) * RANK_BITS'(LANES);
  assign s1_last_group = token_count <= group_base + RANK_BITS'(LANES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carry_active <= 1'b0;
      last_byte_record_end <= 1'b1;
    end else if (s1_leave && s1_last_group) begin
      carry_active <= s1_partial || (carry_active && !s1_any_kept && !s1_last);
      if (s1_any_kept) begin
        last_byte_record_end <= s1_last_record;
      end
    end
  end

  // Run of each lane, and of the first lane of the next group for the record ends after the last
  // lane. Selector `lane` takes token rank group_base + lane, which is the run whose start count
  // is rank + 1 - separate.
  logic [SELECTORS-1:0]                    select_valid;
  logic [LANES-1:0][POSITION_BITS-1:0]     select_start;
  logic [LANES-1:0][LEN_BITS-1:0]          select_length;
  logic [SELECTORS-1:0][ENDS_BITS-1:0]     select_record;

  for (genvar lane = 0; lane < SELECTORS; lane++) begin : g_select
    localparam int FIRST = first_position(lane);

    logic [RANK_BITS-1:0] rank;
    logic [RANK_BITS-1:0] target;
    logic [PAIRS-1:0]     pair_match;
    logic [BYTES-1:0]     member;
    logic [BYTES-1:0]     tail;

    assign rank = group_base + RANK_BITS'(lane);
    assign target = rank + RANK_BITS'(1) - RANK_BITS'(separate);
    assign select_valid[lane] = rank < token_count;

    always_comb begin
      for (int j = 0; j < PAIRS; j++) begin
        pair_match[j] = RANK_BITS'(s1_start_count[j]) == target;
      end
      member = '0;
      for (int i = FIRST; i < BYTES; i++) begin
        member[i] = s1_token_byte[i] && pair_match[i/2];
      end
    end

    // The record count at a token byte is the one up to the end of the pair before it, or of its
    // own pair when it is the second byte.
    assign tail = member & ~{1'b0, member[BYTES-1:1]};

    always_comb begin
      select_record[lane] = '0;
      for (int i = FIRST; i < BYTES; i++) begin
        if (tail[i]) begin
          if (i % 2 == 1) begin
            select_record[lane] = select_record[lane] | s1_record_count[i/2];
          end else if (i > 0) begin
            select_record[lane] = select_record[lane] | s1_record_count[i/2-1];
          end
        end
      end
    end

    // Start and length of the run, with positions relative to FIRST as the lane's shifter sees them
    if (lane < LANES) begin : g_bounds
      logic [BYTES-1:0]         head;
      logic [POSITION_BITS-1:0] first;
      logic [POSITION_BITS-1:0] last;

      assign head = member & s1_run_start;

      always_comb begin
        first = '0;
        last = '0;
        for (int i = FIRST; i < BYTES; i++) begin
          if (head[i]) begin
            first = first | POSITION_BITS'(i - FIRST);
          end
          if (tail[i]) begin
            last = last | POSITION_BITS'(i - FIRST);
          end
        end
      end

      assign select_start[lane] = first;
      assign select_length[lane] = (member == '0) ? '0
                                   : LEN_BITS'(last) - LEN_BITS'(first) + LEN_BITS'(1);
    end
  end

  // Start of a run left open at the end of the beat
  logic [POSITION_BITS-1:0] open_start;

  always_comb begin
    open_start = '0;
    for (int i = 0; i < BYTES; i++) begin
      if (s1_run_start[i]) begin
        open_start = POSITION_BITS'(i);
      end
    end
  end

  // Stage 2 register
  logic                                    s2_clk;
  logic [8*BYTES-1:0]                      s2_data;
  logic [SELECTORS-1:0]                    s2_select_valid;
  logic [LANES-1:0][POSITION_BITS-1:0]     s2_start;
  logic [LANES-1:0][LEN_BITS-1:0]          s2_length;
  logic [SELECTORS-1:0][ENDS_BITS-1:0]     s2_record;
  logic [ENDS_BITS-1:0]                    s2_record_total;
  logic [ENDS_BITS-1:0]                    s2_ends_before;
  logic                                    s2_merged;
  logic                                    s2_open_run;
  logic                                    s2_continuing;
  logic [POSITION_BITS-1:0]                s2_open_start;
  logic [POSITION_BITS-1:0]                s2_last_position;

  tse_clock_gate u_s2_gate (
    .clk       (clk),
    .enable    (s2_open),
    .scan_en   (scan_en),
    .gated_clk (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_data <= s1_data;
    s2_select_valid <= select_valid;
    s2_start <= select_start;
    s2_length <= select_length;
    s2_record <= select_record;
    s2_record_total <= record_total;
    if (s1_group != '0) begin
      s2_ends_before <= '0;
    end else if (token_count != '0) begin
      s2_ends_before <= select_record[0];
    end else begin
      s2_ends_before <= record_total;
    end
    s2_emits <= (token_count != '0) || (record_total != '0);
    s2_last_group <= s1_last_group;
    s2_merged <= (s1_group == '0) && carry_active && (separate || s1_token_byte[0]);
    s2_open_run <= s1_partial && !continuing;
    s2_continuing <= continuing;
    s2_open_start <= open_start;
    s2_last_position <= s1_last_position;
  end

  // ---------------------------------------------------------------------------------------------
  // Skid entry in front of stage 3

  // The stage 2 word moves on at every edge unless the skid entry is full, into the output register
  // or, while the hash stage holds that register, into the skid entry. This keeps the issue stage's
  // credit check out of the ready to stage 1 and the input slice. The skid gate opens on local flops
  // whenever the word could be left behind, and the skid flag decides whether the load counts.
  localparam int WORD_BITS = 8*BYTES + SELECTORS + LANES*POSITION_BITS + LANES*LEN_BITS
                             + SELECTORS*ENDS_BITS + 2*ENDS_BITS + 5 + 2*POSITION_BITS;

  logic                                    skid_clk;
  logic [WORD_BITS-1:0]                    s2_word;
  logic [WORD_BITS-1:0]                    skid_word;
  logic [WORD_BITS-1:0]                    s3_word;
  logic [8*BYTES-1:0]                      s3_data;
  logic [SELECTORS-1:0]                    s3_select_valid;
  logic [LANES-1:0][POSITION_BITS-1:0]     s3_start;
  logic [LANES-1:0][LEN_BITS-1:0]          s3_length;
  logic [SELECTORS-1:0][ENDS_BITS-1:0]     s3_record;
  logic [ENDS_BITS-1:0]                    s3_record_total;
  logic [ENDS_BITS-1:0]                    s3_ends_before;
  logic                                    s3_merged;
  logic                                    s3_open_run;
  logic                                    s3_continuing;
  logic [POSITION_BITS-1:0]                s3_open_start;
  logic [POSITION_BITS-1:0]                s3_last_position;

  assign s2_word = {s2_data, s2_select_valid, s2_start, s2_length, s2_record, s2_record_total,
                    s2_ends_before, s2_emits, s2_last_group, s2_merged, s2_open_run,
                    s2_continuing, s2_open_start, s2_last_position};
  assign skid_load = !skid_valid && s2_valid && s2_emits && group_valid;

  tse_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_word <= s2_word;
  end

  // Stage 3 input, the skid entry first
  assign s3_word = skid_valid ? skid_word : s2_word;
  assign {s3_data, s3_select_valid, s3_start, s3_length, s3_record, s3_record_total,
          s3_ends_before, s3_emits, s3_last_group, s3_merged, s3_open_run,
          s3_continuing, s3_open_start, s3_last_position} = s3_word;

  // ---------------------------------------------------------------------------------------------
  // Stage 3: keys

  // Carried token: the raw beat it started in (or its joined key), its start there and its length
  logic                     carry_clk;
  logic [8*BYTES-1:0]       carry_data;
  logic [POSITION_BITS-1:0] carry_start;
  logic [LEN_BITS-1:0]      carry_length;
  logic                     carry_overlong;

  logic [LANES-1:0][KEY_BITS-1:0]  key;
  logic [LANES-1:0][LEN_BITS-1:0]  length;
  logic [LANES-1:0]                overlong;
  logic [LANES-1:0][ENDS_BITS-1:0] ends_after;
  logic [LEN_BITS:0]               joined_length;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_key
    localparam int FIRST = first_position(lane);
    localparam int WIDTH = BYTES - FIRST;

    logic [8*WIDTH-1:0]       source;
    logic [POSITION_BITS-1:0] amount;
    logic [8*WIDTH-1:0]       shifted;
    logic [KEY_BITS-1:0]      lane_key;

    // Shift down by bytes; bytes above the run keep stale values and are masked afterwards
    always_comb begin
      shifted = source;
      for (int level = POSITION_BITS - 1; level >= 0; level--) begin
        if (amount[level]) begin
          for (int b = 0; b + (1 << level) < WIDTH; b++) begin
            shifted[8*b +: 8] = shifted[8*(b + (1 << level)) +: 8];
          end
        end
      end
    end

    if (lane == 0) begin : g_join
      // Lane 0 reads the carried beat when a carried token ends or runs on, and raises the head run
      // of this beat (which then starts at byte 0) behind it.
      logic [8*BYTES-1:0] head;
      logic [8*BYTES-1:0] raised;

      assign source = s3_merged ? carry_data : s3_data;
      assign amount = s3_merged ? carry_start : s3_start[0];
      assign joined_length = s3_merged ? ({1'b0, carry_length} + {1'b0, s3_length[0]})
                                       : {1'b0, s3_length[0]};

      always_comb begin
        for (int b = 0; b < BYTES; b++) begin
          if (LEN_BITS'(b) < s3_length[0]) begin
            head[8*b +: 8] = s3_data[8*b +: 8];
          end else begin
            head[8*b +: 8] = 8'h00;
          end
        end
      end

      always_comb begin
        raised = head;
        for (int level = POSITION_BITS - 1; level >= 0; level--) begin
          if (carry_length[level]) begin
            for (int b = BYTES - 1; b >= (1 << level); b--) begin
              raised[8*b +: 8] = raised[8*(b - (1 << level)) +: 8];
            end
          end
        end
      end

      always_comb begin
        for (int b = 0; b < BYTES; b++) begin
          if (s3_merged) begin
            if (LEN_BITS'(b) < carry_length) begin
              lane_key[8*b +: 8] = shifted[8*b +: 8];
            end else begin
              lane_key[8*b +: 8] = raised[8*b +: 8];
            end
          end else if (LEN_BITS'(b) < s3_length[0]) begin
            lane_key[8*b +: 8] = shifted[8*b +: 8];
          end else begin
            lane_key[8*b +: 8] = 8'h00;
          end
        end
      end

      assign length[0] = joined_length[LEN_BITS-1:0];
      assign overlong[0] = s3_merged
                           && (carry_overlong || (joined_length > (LEN_BITS + 1)'(KEY_BYTES)));
    end else begin : g_plain
      assign source = s3_data[8*BYTES-1:8*FIRST];
      assign amount = s3_start[lane];

      always_comb begin
        lane_key = '0;
        for (int b = 0; b < WIDTH; b++) begin
          if (LEN_BITS'(b) < s3_length[lane]) begin
            lane_key[8*b +: 8] = shifted[8*b +: 8];
          end
        end
      end

      assign length[lane] = s3_length[lane];
      assign overlong[lane] = 1'b0;
    end

    assign key[lane] = lane_key;
    assign ends_after[lane] = (s3_select_valid[lane+1] ? s3_record[lane+1] : s3_record_total)
                              - s3_record[lane];
  end

  // Carry register, written when a beat leaves a run open
  assign carry_load = s3_leave && s3_last_group && (s3_open_run || s3_continuing);

  tse_clock_gate u_carry_gate (
    .clk       (clk),
    .enable    (carry_load),
    .scan_en   (scan_en),
    .gated_clk (carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    if (s3_continuing) begin
      carry_data <= key[0];
      carry_start <= '0;
      carry_length <= joined_length[LEN_BITS-1:0];
      carry_overlong <= overlong[0];
    end else begin
      carry_data <= s3_data;
      carry_start <= s3_open_start;
      carry_length <= LEN_BITS'(s3_last_position) - LEN_BITS'(s3_open_start) + LEN_BITS'(1);
      carry_overlong <= 1'b0;
    end
  end

  // Output register
  logic out_clk;

  tse_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (s3_open),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_valid <= '0;
    end else if (s3_load) begin
      token_valid <= s3_select_valid[LANES-1:0];
    end
  end

  always_ff @(posedge out_clk) begin
    group_ends_before <= s3_ends_before;
    token_overlong <= overlong;
    token_key <= key;
    token_length <= length;
    token_ends_after <= ends_after;
  end

endmodule
