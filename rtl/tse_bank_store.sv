// Dictionary store: the five SRAMs, the stash, the clear sweep and the needle write sequence.
// After reset and on a clear request every row of every SRAM is written with zeros and the stash is
// emptied. A needle write reads both half-rows of its token, decides the outcome, and then updates
// one way or the stash entry, packs a fourth posting into a short token's key word, or runs the
// relocation walk. The walk moves tokens of one or two ways, puts a token that it cannot place into
// the stash, and reinserts the stashed token once a write when a chain ends. It logs the way and
// pair bit of each eviction, so that a first chain that fails with the stash full can be undone.
module tse_bank_store
  import tse_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Grant
  input  logic                          grant_valid,
  input  logic                          grant_write,
  input  logic [PHRASE_MAX-1:0]         grant_mask,

  // Rows of the grant, and the registered rows of the request or carried token
  input  logic [ROW_BITS-1:0]           grant_left_row,
  input  logic [ROW_BITS-1:0]           grant_right_row,
  input  logic [ROW_BITS-1:0]           request_left_row,
  input  logic [ROW_BITS-1:0]           request_right_row,

  // Meta access of a lookup
  input  logic                          lookup_meta_enable,
  input  logic [ROW_BITS-1:0]           lookup_meta_row,

  // Request register and compare results
  input  logic [KEY_BITS-1:0]           request_key,
  input  logic [POSTING_BITS-1:0]       request_posting,
  input  logic [WAYS-1:0]               way_match,
  input  logic [STASH_ENTRIES-1:0]      stash_match,
  input  logic                          key_parity,
  input  logic [7:0]                    packed_byte,

  // Stash contents for the lookup compare
  output logic [STASH_ENTRIES-1:0]      stash_valid,
  output logic [STASH_ENTRIES*KEY_BITS-1:0] stash_keys,
  output logic [STASH_ENTRIES*2*META_WAY_BITS-1:0] stash_fields,

  // SRAM read data
  output logic [WAYS*KEY_BITS-1:0]      key_read_data,
  output logic [WAYS*META_WAY_BITS-1:0] meta_read_data,

  // Carried token
  output logic                          store_active,
  output logic                          carry_load,
  output logic [KEY_BITS-1:0]           carry_key,

  // Write response and readiness
  output logic                          response_valid,
  output logic [2:0]                    response_status,
  output logic                          bank_ready
);

  localparam int META_BITS = WAYS * META_WAY_BITS;
  localparam int COUNT_BITS = $clog2(RELOCATION_STEPS + 1);
  localparam int MASK_LSB = QUERY_BITS;
  localparam int SLOTS = 3;
  localparam int POSTING_LSB = 1;
  localparam int PARITY_BIT = POSTING_LSB + SLOTS * POSTING_BITS;
  localparam int PACKED_QUERY_BIT = PARITY_BIT + 1;
  localparam logic [15:0] LFSR_SEED = 16'hACE1;

  typedef enum logic [4:0] {
    IDLE,
    SWEEP,
    READ_LEFT,
    READ_RIGHT,
    TAKE_RIGHT,
    FIND,
    DECIDE,
    RESPOND,
    PLACE_READ,
    PLACE_WRITE,
    WALK_HASH,
    WALK_READ,
    WALK_CHECK,
    WALK_STEP,
    UNDO_HASH,
    UNDO_READ,
    UNDO_WRITE,
    REINSERT
  } state_t;

  typedef enum logic [1:0] {
    ACTION_NONE,
    ACTION_PLACE,
    ACTION_WALK
  } action_t;

  // Sequencer state
  state_t                  state;
  logic [ROW_BITS-1:0]     sweep_row;
  logic                    clearing;
  logic [15:0]             lfsr;
  logic                    side;
  logic                    way;
  logic                    forced;
  logic                    write_key;
  logic [2:0]              success_status;
  logic [COUNT_BITS-1:0]   evictions;
  logic [RELOCATION_STEPS-1:0] way_log;
  logic [RELOCATION_STEPS-1:0] pair_log;
  logic [2*META_WAY_BITS-1:0] left_fields;
  logic [2*META_WAY_BITS-1:0] right_fields;
  logic [META_WAY_BITS-1:0] carry_meta;
  logic [META_WAY_BITS-1:0] carry_meta_upper;
  logic                    carry_pair;
  logic                    stash_place;
  logic                    drained;
  logic                    retried;
  logic                    retry_walk;

  // SRAM ports
  logic [WAYS-1:0]         key_enable;
  logic [WAYS-1:0]         key_write;
  logic [ROW_BITS-1:0]     key_address [WAYS];
  logic [KEY_BITS-1:0]     key_write_data;
  logic                    meta_enable;
  logic                    meta_write;
  logic [ROW_BITS-1:0]     meta_address;
  logic [META_BITS-1:0]    meta_write_data;

  logic                    sweeping;
  logic                    sweep_last;
  logic                    access_way;
  logic                    free_lower_way;
  logic                    free_upper_way;
  logic [1:0]              access_field;
  logic [WAYS-1:0]         key_store_access;
  logic [WAYS-1:0]         key_store_write;
  logic [WAYS-1:0]         key_store_clear;
  logic                    meta_store_read;
  logic                    meta_store_write;
  logic [ROW_BITS-1:0]     store_row;
  logic [META_WAY_BITS-1:0] carry_field;
  logic [META_WAY_BITS-1:0] carry_field_upper;
  logic [2:0]              failure_status;

  // Walk step decision, registered in WALK_CHECK
  logic                    walk_place;
  logic                    walk_blocked;
  logic                    victim_pair;
  logic                    walk_fail;
  logic                    walk_evict;
  logic                    picked_way;
  logic                    side_pair;
  logic                    write_both;
  logic                    displaced_pair;
  logic                    clear_other;
  logic                    clear_pending;
  logic                    key_clearing;

  // Stash
  logic [STASH_ENTRIES-1:0] stash_side;
  logic [STASH_ENTRIES-1:0] stash_free;
  logic [STASH_ENTRIES-1:0] stash_put;
  logic [STASH_ENTRIES-1:0] stash_take;
  logic [STASH_ENTRIES-1:0] stash_write;
  logic                    stash_free_one;
  logic                    stash_fail;
  logic                    chain_end;
  logic                    reinsert_next;
  logic [KEY_BITS-1:0]     take_key;
  logic [2*META_WAY_BITS-1:0] take_fields;
  logic                    take_side;
  logic [2*META_WAY_BITS-1:0] hit_fields;

  // Token's ways and postings in the bucket, registered before the decision
  // Fields 4 and 5 are ways A and B of the stash entry that holds the token
  localparam int FIELDS = WAYS + 2;

  logic [META_WAY_BITS-1:0] bucket_field [FIELDS];
  logic [WAYS-1:0]         bucket_valid;
  logic [FIELDS-1:0]       find_stored;
  logic                    find_query_found;
  logic [2:0]              find_query_way;
  logic [1:0]              find_query_slot;
  logic                    find_empty_found;
  logic [2:0]              find_empty_way;
  logic [1:0]              find_empty_slot;
  logic [FIELDS-1:0]       stored;
  logic                    query_found;
  logic [2:0]              query_way;
  logic [1:0]              query_slot;
  logic                    empty_found;
  logic [2:0]              empty_way;
  logic [1:0]              empty_slot;
  logic [7:0]              find_token_byte;
  logic                    find_packed_query;
  logic                    find_packed_high;
  logic [7:0]              stash_byte;
  logic                    request_short;
  logic [META_WAY_BITS-1:0] token_field;
  logic [7:0]              token_byte;
  logic                    packed_query_found;

  // Needle decision
  action_t                 decide_action;
  logic [2:0]              decide_status;
  logic                    decide_side;
  logic                    decide_way;
  logic                    decide_forced;
  logic                    decide_write_key;
  logic                    decide_stash;
  logic                    decide_packed;
  logic [7:0]              decide_byte;
  logic [META_WAY_BITS-1:0] decide_field;
  logic                    write_packed;
  logic [7:0]              write_byte;

  assign sweep_last = sweep_row == '1;
  assign store_active = state != IDLE;

  // Walk step: place the carried token into free ways, evict a token that leaves room, or fail.
  // A token in two ways fails at once in a half-row of two tokens in one way each.
  assign walk_fail = !walk_place && (evictions == COUNT_BITS'(RELOCATION_STEPS) || walk_blocked);
  assign walk_evict = state == WALK_STEP && !walk_place && !walk_fail;
  assign picked_way = forced ? way : lfsr[0];

  // A failing step puts its carried token into the stash, and only a first chain with the stash
  // full is undone. Once a write, a chain end reinserts the stashed token.
  assign stash_fail = state == WALK_STEP && walk_fail && stash_free_one;
  assign chain_end = state == WALK_STEP && (walk_place || stash_fail);
  assign reinsert_next = !drained && evictions != COUNT_BITS'(RELOCATION_STEPS)
                         && (stash_valid != '0 || stash_fail);

  // A new token's walk that is undone from the left half-row runs once more from the right one. The
  // undo leaves the token carried and the side on the right, and the log empty.
  assign retry_walk = state == UNDO_WRITE && evictions == 1 && !retried && success_status == STATUS_ADDED;

  // Tokens of both ways are written together. Where a token in one way takes the place of one in
  // two, the other way's meta field is cleared at once and its key word in the hash cycle after,
  // when the rows still address that half-row, so that every key SRAM takes the same write data.
  // The last step of an undo restores the first token carried, which has one way and so needs no
  // clear.
  assign write_both = carry_pair;
  assign displaced_pair = (state == UNDO_WRITE) ? pair_log[0] : victim_pair;
  assign clear_other = !carry_pair && displaced_pair;
  assign key_clearing = clear_pending && (state == WALK_HASH || state == UNDO_HASH);

  assign access_field = {side, access_way};
  assign free_lower_way = side ? !meta_read_data[2*META_WAY_BITS] : !meta_read_data[0];
  assign free_upper_way = side ? !meta_read_data[3*META_WAY_BITS] : !meta_read_data[META_WAY_BITS];
  assign side_pair = !free_lower_way && !free_upper_way
                     && (side ? key_read_data[2*KEY_BITS +: KEY_BITS] == key_read_data[3*KEY_BITS +: KEY_BITS]
                              : key_read_data[0 +: KEY_BITS] == key_read_data[KEY_BITS +: KEY_BITS]);

  // Key SRAM control. The store addresses the SRAMs from the registered rows of its carried token,
  // so a read waits one cycle after the token changes. This keeps the grant and the hash off the
  // meta SRAM address. The walk reads its half-row again in WALK_CHECK, because the step after it
  // writes from that read and the SRAM data does not survive an edge with the SRAM disabled.
  always_comb begin
    for (int sram = 0; sram < WAYS; sram++) begin
      logic on_side;
      logic on_way;
      logic moving;
      on_side = (sram >= 2) == side;
      on_way = on_side && (sram % 2 == 1) == access_way;
      moving = (state == WALK_STEP && !walk_fail) || state == UNDO_WRITE;
      key_store_clear[sram] = key_clearing && (sram >= 2) != side && (sram % 2 == 1) != access_way;
      key_store_write[sram] = (moving && (on_way || (on_side && write_both)))
                              || key_store_clear[sram]
                              || (state == PLACE_WRITE && write_key && !stash_place && on_way);
      key_store_access[sram] = key_store_write[sram]
                               || ((state == WALK_READ || state == WALK_CHECK) && on_side)
                               || (state == UNDO_READ && on_way);
      key_enable[sram] = grant_valid || sweeping || key_store_access[sram];
      key_write[sram] = sweeping || key_store_write[sram];
      if (sweeping) begin
        key_address[sram] = sweep_row;
      end else if (store_active) begin
        key_address[sram] = (sram < 2) ? request_left_row : request_right_row;
      end else begin
        key_address[sram] = (sram < 2) ? grant_left_row : grant_right_row;
      end
    end
  end

  // A packed posting replaces byte 15 of the token's key word
  always_comb begin
    key_write_data = request_key;
    if (write_packed) begin
      key_write_data[KEY_BITS-1 -: 8] = write_byte;
    end
    if (sweeping || key_clearing) begin
      key_write_data = '0;
    end
  end

  // Meta SRAM control; a lookup's row comes late from the key compare
  assign meta_store_read = state == READ_LEFT || state == READ_RIGHT || (state == PLACE_READ && !stash_place)
                           || state == WALK_READ || state == WALK_CHECK || state == UNDO_READ;
  assign meta_store_write = sweeping || (state == PLACE_WRITE && !stash_place) || (state == WALK_STEP && !walk_fail)
                            || state == UNDO_WRITE;
  assign meta_enable = lookup_meta_enable || meta_store_read || meta_store_write;
  assign meta_write = meta_store_write;

  always_comb begin
    if (sweeping) begin
      store_row = sweep_row;
    end else if (state == READ_RIGHT || (state != READ_LEFT && side)) begin
      store_row = request_right_row;
    end else begin
      store_row = request_left_row;
    end
  end

  assign meta_address = store_active ? store_row : lookup_meta_row;

  // Meta rows are written back whole, with the fields of the written token replaced
  always_comb begin
    for (int field = 0; field < WAYS; field++) begin
      logic on_side;
      on_side = (field >= 2) == side;
      if (sweeping) begin
        meta_write_data[field*META_WAY_BITS +: META_WAY_BITS] = '0;
      end else if (on_side && write_both && state != PLACE_WRITE) begin
        meta_write_data[field*META_WAY_BITS +: META_WAY_BITS] = (field % 2 == 1) ? carry_meta_upper : carry_meta;
      end else if (2'(field) == access_field) begin
        meta_write_data[field*META_WAY_BITS +: META_WAY_BITS] = carry_meta;
      end else if (on_side && clear_other && state != PLACE_WRITE) begin
        meta_write_data[field*META_WAY_BITS +: META_WAY_BITS] = '0;
      end else begin
        meta_write_data[field*META_WAY_BITS +: META_WAY_BITS] = meta_read_data[field*META_WAY_BITS +: META_WAY_BITS];
      end
    end
  end

  // SRAMs
  for (genvar sram = 0; sram < WAYS; sram++) begin : g_key
    tse_sram_256x128 u_key_sram (
      .clk        (clk),
      .enable     (key_enable[sram]),
      .write      (key_write[sram]),
      .address    (key_address[sram]),
      .write_data (key_write_data),
      .read_data  (key_read_data[sram*KEY_BITS +: KEY_BITS])
    );
  end

  tse_sram_256x128 u_meta_sram (
    .clk        (clk),
    .enable     (meta_enable),
    .write      (meta_write),
    .address    (meta_address),
    .write_data (meta_write_data),
    .read_data  (meta_read_data)
  );

  // Token evicted, restored by the undo or taken from the stash; the key of a token in two ways is
  // read at its lower way
  assign carry_load = walk_evict || state == UNDO_WRITE || state == REINSERT;
  assign carry_key = (state == REINSERT) ? take_key : key_read_data[access_field*KEY_BITS +: KEY_BITS];
  assign carry_field = displaced_pair ? meta_read_data[{side, 1'b0}*META_WAY_BITS +: META_WAY_BITS]
                                      : meta_read_data[access_field*META_WAY_BITS +: META_WAY_BITS];
  assign carry_field_upper = meta_read_data[{side, 1'b1}*META_WAY_BITS +: META_WAY_BITS];

  // Fields of the bucket, left half-row in ways 0 and 1
  always_comb begin
    for (int field = 0; field < WAYS; field++) begin
      bucket_field[field] = (field < 2) ? left_fields[field*META_WAY_BITS +: META_WAY_BITS]
                                        : right_fields[(field-2)*META_WAY_BITS +: META_WAY_BITS];
      bucket_valid[field] = bucket_field[field][0];
    end
    bucket_field[WAYS] = hit_fields[0 +: META_WAY_BITS];
    bucket_field[WAYS+1] = hit_fields[META_WAY_BITS +: META_WAY_BITS];
  end

  // Ways holding the token, its posting of the same query and its first empty posting, ways in
  // order; only the token's own half-row counts, the left one when it is stored in both
  always_comb begin
    logic side_right;

    for (int field = 0; field < WAYS; field++) begin
      find_stored[field] = way_match[field] && bucket_valid[field];
    end
    side_right = !(find_stored[0] || find_stored[1]);
    if (side_right) begin
      find_stored[1:0] = '0;
    end else begin
      find_stored[3:2] = '0;
    end
    find_stored[WAYS] = find_stored[WAYS-1:0] == '0 && stash_match != '0;
    find_stored[WAYS+1] = find_stored[WAYS] && hit_fields[META_WAY_BITS];

    // Byte 15 of a packed token's key word, and whether its packed posting has the query
    find_token_byte = find_stored[WAYS] ? stash_byte : packed_byte;
    find_packed_high = 1'b0;
    for (int field = 0; field < FIELDS; field++) begin
      find_packed_high |= find_stored[field] && bucket_field[field][PACKED_QUERY_BIT];
    end
    find_packed_query = find_token_byte[3:0] != '0 && find_token_byte[7:4] == request_posting[3:0]
                        && find_packed_high == request_posting[4];

    find_query_found = 1'b0;
    find_query_way = '0;
    find_query_slot = '0;
    find_empty_found = 1'b0;
    find_empty_way = '0;
    find_empty_slot = '0;
    for (int field = 0; field < FIELDS; field++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        logic [POSTING_BITS-1:0] posting;
        posting = bucket_field[field][POSTING_LSB + slot*POSTING_BITS +: POSTING_BITS];
        if (find_stored[field]) begin
          if (!find_query_found && posting[MASK_LSB +: PHRASE_MAX] != '0
              && posting[QUERY_BITS-1:0] == request_posting[QUERY_BITS-1:0]) begin
            find_query_found = 1'b1;
            find_query_way = 3'(field);
            find_query_slot = 2'(slot);
          end
          if (!find_empty_found && posting[MASK_LSB +: PHRASE_MAX] == '0) begin
            find_empty_found = 1'b1;
            find_empty_way = 3'(field);
            find_empty_slot = 2'(slot);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == FIND) begin
      stored <= find_stored;
      query_found <= find_query_found;
      query_way <= find_query_way;
      query_slot <= find_query_slot;
      empty_found <= find_empty_found;
      empty_way <= find_empty_way;
      empty_slot <= find_empty_slot;
      token_byte <= find_token_byte;
      packed_query_found <= find_packed_query;
    end
  end

  // Needle decision
  always_comb begin
    logic                     token_side;
    logic [1:0]               half_stored;
    logic [1:0]               half_valid;
    logic [PHRASE_MAX-1:0]    mask;
    logic [PHRASE_MAX-1:0]    old_mask;
    logic [1:0]               merge_slot;
    logic [META_WAY_BITS-1:0] merge_field;
    logic [META_WAY_BITS-1:0] new_field;
    logic [1:0]               free_left;
    logic [1:0]               free_right;
    logic [7:0]               merged_byte;
    logic [7:0]               fourth_byte;
    logic [META_WAY_BITS-1:0] packed_field;

    mask = request_posting[MASK_LSB +: PHRASE_MAX];
    token_side = stored[3:2] != '0;
    half_stored = token_side ? stored[3:2] : stored[1:0];
    half_valid = token_side ? bucket_valid[3:2] : bucket_valid[1:0];
    token_field = stored[WAYS] ? bucket_field[WAYS] : bucket_field[3'({token_side, half_stored[1]})];

    // Field with the posting merged in, and the field of a new way
    merge_field = bucket_field[query_found ? query_way : empty_way];
    merge_slot = query_found ? query_slot : empty_slot;
    // Constant selects: a variable part-select here came out of Yosys
    // wrongly in simulation of its netlist.
    old_mask = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (merge_slot == 2'(slot)) begin
        old_mask = merge_field[POSTING_LSB + slot*POSTING_BITS + MASK_LSB +: PHRASE_MAX];
      end
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (merge_slot == 2'(slot)) begin
        if (query_found) begin
          merge_field[POSTING_LSB + slot*POSTING_BITS + MASK_LSB +: PHRASE_MAX] = old_mask | mask;
        end else begin
          merge_field[POSTING_LSB + slot*POSTING_BITS +: POSTING_BITS] = request_posting;
        end
      end
    end
    merge_field[PARITY_BIT] = key_parity ^ (^token_byte) ^ (^merge_field[PARITY_BIT-1:POSTING_LSB])
                              ^ merge_field[PACKED_QUERY_BIT];

    // Token's way with a packed posting merged into byte 15, or with a fourth posting packed
    merged_byte = token_byte | {4'h0, mask};
    fourth_byte = {request_posting[3:0], mask};
    packed_field = token_field;
    if (!packed_query_found) begin
      packed_field[PACKED_QUERY_BIT] = request_posting[4];
    end
    packed_field[PARITY_BIT] = key_parity ^ (^(packed_query_found ? merged_byte : fourth_byte))
                               ^ (^packed_field[PARITY_BIT-1:POSTING_LSB]) ^ packed_field[PACKED_QUERY_BIT];

    new_field = '0;
    new_field[0] = 1'b1;
    new_field[POSTING_LSB +: POSTING_BITS] = request_posting;
    new_field[PARITY_BIT] = key_parity ^ (^request_posting);

    free_left = 2'(!bucket_valid[0]) + 2'(!bucket_valid[1]);
    free_right = 2'(!bucket_valid[2]) + 2'(!bucket_valid[3]);

    decide_action = ACTION_NONE;
    decide_status = STATUS_DUPLICATE;
    decide_side = token_side;
    decide_way = 1'b0;
    decide_forced = 1'b0;
    decide_write_key = 1'b0;
    decide_stash = 1'b0;
    decide_packed = 1'b0;
    decide_byte = packed_query_found ? merged_byte : fourth_byte;
    decide_field = new_field;

    if (stored[WAYS]) begin
      // Token in the stash: its way B is the free other way
      decide_stash = 1'b1;
      if (query_found) begin
        if ((old_mask | mask) != old_mask) begin
          decide_action = ACTION_PLACE;
          decide_status = STATUS_MERGED;
          decide_way = query_way[0];
          decide_field = merge_field;
        end
      end else if (packed_query_found) begin
        if (merged_byte != token_byte) begin
          decide_action = ACTION_PLACE;
          decide_status = STATUS_MERGED;
          decide_packed = 1'b1;
          decide_field = packed_field;
        end
      end else if (stored[WAYS+1] || token_byte != '0) begin
        decide_status = STATUS_POSTINGS_FULL;
      end else if (empty_found) begin
        decide_action = ACTION_PLACE;
        decide_status = STATUS_MERGED;
        decide_field = merge_field;
      end else if (request_short) begin
        decide_action = ACTION_PLACE;
        decide_status = STATUS_MERGED;
        decide_packed = 1'b1;
        decide_field = packed_field;
      end else begin
        decide_action = ACTION_PLACE;
        decide_status = STATUS_MERGED;
        decide_way = 1'b1;
      end
    end else if (half_stored != '0) begin
      if (query_found) begin
        if ((old_mask | mask) != old_mask) begin
          decide_action = ACTION_PLACE;
          decide_status = STATUS_MERGED;
          decide_way = query_way[0];
          decide_field = merge_field;
        end
      end else if (packed_query_found) begin
        if (merged_byte != token_byte) begin
          decide_action = ACTION_PLACE;
          decide_status = STATUS_MERGED;
          decide_way = half_stored[1];
          decide_write_key = 1'b1;
          decide_packed = 1'b1;
          decide_field = packed_field;
        end
      end else if (half_stored == 2'b11 || token_byte != '0) begin
        decide_status = STATUS_POSTINGS_FULL;
      end else if (empty_found) begin
        decide_action = ACTION_PLACE;
        decide_status = STATUS_MERGED;
        decide_way = empty_way[0];
        decide_field = merge_field;
      end else if (request_short) begin
        // Fourth posting packed into the key word of a token of 14 bytes or less
        decide_action = ACTION_PLACE;
        decide_status = STATUS_MERGED;
        decide_way = half_stored[1];
        decide_write_key = 1'b1;
        decide_packed = 1'b1;
        decide_field = packed_field;
      end else begin
        // Copy into the other way of the half-row, moving its token out first when it holds one
        decide_status = STATUS_MERGED;
        decide_way = half_stored[0];
        if (half_valid[half_stored[0]]) begin
          decide_action = ACTION_WALK;
          decide_forced = 1'b1;
        end else begin
          decide_action = ACTION_PLACE;
          decide_write_key = 1'b1;
        end
      end
    end else if (free_left != '0 || free_right != '0) begin
      decide_action = ACTION_PLACE;
      decide_status = STATUS_ADDED;
      decide_side = free_right > free_left;
      decide_way = (free_right > free_left) ? bucket_valid[2] : bucket_valid[0];
      decide_write_key = 1'b1;
    end else begin
      decide_action = ACTION_WALK;
      decide_status = STATUS_ADDED;
      decide_side = 1'b0;
    end
  end

  // Sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SWEEP;
      sweeping <= 1'b1;
      sweep_row <= '0;
      clearing <= 1'b0;
      bank_ready <= 1'b0;
      lfsr <= LFSR_SEED;
      evictions <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (grant_valid && grant_write) begin
            if (grant_mask == '0) begin
              state <= SWEEP;
              sweeping <= 1'b1;
              clearing <= 1'b1;
              bank_ready <= 1'b0;
              lfsr <= LFSR_SEED;
            end else begin
              state <= READ_LEFT;
            end
          end
        end
        SWEEP: begin
          sweep_row <= sweep_row + 1'b1;
          if (sweep_last) begin
            state <= IDLE;
            sweeping <= 1'b0;
            clearing <= 1'b0;
            bank_ready <= 1'b1;
          end
        end
        READ_LEFT: begin
          state <= READ_RIGHT;
        end
        READ_RIGHT: begin
          state <= TAKE_RIGHT;
        end
        TAKE_RIGHT: begin
          state <= FIND;
        end
        FIND: begin
          state <= DECIDE;
        end
        DECIDE: begin
          evictions <= '0;
          case (decide_action)
            ACTION_PLACE: state <= PLACE_READ;
            ACTION_WALK:  state <= WALK_READ;
            default:      state <= RESPOND;
          endcase
        end
        PLACE_READ: begin
          state <= PLACE_WRITE;
        end
        RESPOND, PLACE_WRITE: begin
          state <= IDLE;
        end
        WALK_HASH: begin
          state <= WALK_READ;
        end
        WALK_READ: begin
          state <= WALK_CHECK;
        end
        WALK_CHECK: begin
          state <= WALK_STEP;
        end
        WALK_STEP: begin
          if (chain_end) begin
            state <= reinsert_next ? REINSERT : IDLE;
          end else if (walk_fail) begin
            state <= UNDO_READ;
          end else begin
            state <= WALK_HASH;
            evictions <= evictions + 1'b1;
            lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
          end
        end
        UNDO_HASH: begin
          state <= UNDO_READ;
        end
        UNDO_READ: begin
          state <= UNDO_WRITE;
        end
        UNDO_WRITE: begin
          if (evictions == 1) begin
            state <= retry_walk ? WALK_HASH : IDLE;
          end else begin
            state <= UNDO_HASH;
          end
          evictions <= evictions - 1'b1;
        end
        REINSERT: begin
          state <= WALK_HASH;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Walk registers; sides alternate with every eviction and every undone one
  always_ff @(posedge clk) begin
    if (state == DECIDE) begin
      side <= decide_side;
      way <= decide_way;
      forced <= decide_forced;
      write_key <= decide_write_key;
      stash_place <= decide_stash;
      write_packed <= decide_packed;
      retried <= 1'b0;
      write_byte <= decide_byte;
      success_status <= decide_status;
      drained <= 1'b0;
    end
    if (walk_evict) begin
      forced <= 1'b0;
    end
    if (walk_evict || (state == WALK_STEP && walk_fail) || state == UNDO_WRITE) begin
      side <= !side;
    end
    if (state == REINSERT) begin
      side <= !take_side;
      drained <= 1'b1;
    end
    if (retry_walk) begin
      retried <= 1'b1;
    end
    clear_pending <= ((state == WALK_STEP && !walk_fail) || state == UNDO_WRITE) && clear_other;
    if (state == WALK_CHECK) begin
      walk_place <= carry_pair ? (free_lower_way && free_upper_way) : (free_lower_way || free_upper_way);
      walk_blocked <= carry_pair && !free_lower_way && !free_upper_way && !side_pair;
      victim_pair <= !forced && side_pair;
    end

    // Way that the next write or undo step accesses, registered ahead so that the SRAM write
    // data and enables decode flops only
    if (state == DECIDE) begin
      access_way <= decide_way;
    end
    // A token in one way goes to the lower free way or replaces the picked token; a token in two
    // ways evicts the one token beside a free way. Tokens in two ways are read and written from
    // their lower way.
    if (state == WALK_CHECK) begin
      if (carry_pair) begin
        access_way <= free_lower_way;
      end else if (free_lower_way) begin
        access_way <= 1'b0;
      end else if (free_upper_way) begin
        access_way <= 1'b1;
      end else if (side_pair && !forced) begin
        access_way <= 1'b0;
      end else begin
        access_way <= picked_way;
      end
    end
    if ((state == WALK_STEP && walk_fail) || state == UNDO_HASH) begin
      access_way <= way_log[0];
    end
  end

  // Eviction log, a stack of way bits; the rows follow from the tokens' hashes on the undo
  logic log_clk;

  tse_clock_gate u_log_gate (
    .clk       (clk),
    .enable    (walk_evict || state == UNDO_WRITE),
    .scan_en   (scan_en),
    .gated_clk (log_clk)
  );

  always_ff @(posedge log_clk) begin
    if (walk_evict) begin
      way_log <= {way_log[RELOCATION_STEPS-2:0], access_way};
      pair_log <= {pair_log[RELOCATION_STEPS-2:0], carry_pair};
    end else begin
      way_log <= {1'b0, way_log[RELOCATION_STEPS-1:1]};
      pair_log <= {1'b0, pair_log[RELOCATION_STEPS-1:1]};
    end
  end

  // Fields of both half-rows, registered so that the decision starts from flops
  logic left_clk;
  logic right_clk;

  tse_clock_gate u_left_gate (
    .clk       (clk),
    .enable    (state == READ_RIGHT),
    .scan_en   (scan_en),
    .gated_clk (left_clk)
  );

  always_ff @(posedge left_clk) begin
    left_fields <= meta_read_data[2*META_WAY_BITS-1:0];
  end

  tse_clock_gate u_right_gate (
    .clk       (clk),
    .enable    (state == TAKE_RIGHT),
    .scan_en   (scan_en),
    .gated_clk (right_clk)
  );

  always_ff @(posedge right_clk) begin
    right_fields <= meta_read_data[META_BITS-1:2*META_WAY_BITS];
  end

  // Meta fields of the carried token; a token in two ways keeps its upper way's field beside
  logic carry_clk;

  tse_clock_gate u_carry_gate (
    .clk       (clk),
    .enable    (state == DECIDE || carry_load),
    .scan_en   (scan_en),
    .gated_clk (carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    if (state == DECIDE) begin
      carry_meta <= decide_field;
      carry_pair <= 1'b0;
    end else if (state == REINSERT) begin
      carry_meta <= take_fields[0 +: META_WAY_BITS];
      carry_meta_upper <= take_fields[META_WAY_BITS +: META_WAY_BITS];
      carry_pair <= take_fields[META_WAY_BITS];
    end else begin
      carry_meta <= carry_field;
      carry_meta_upper <= carry_field_upper;
      carry_pair <= (state == UNDO_WRITE) ? pair_log[0] : victim_pair;
    end
  end

  assign request_short = request_key[KEY_BITS-9 -: 8] == 8'h00;

  // Byte 15 of the matching entry's key word where that word is packed
  always_comb begin
    stash_byte = '0;
    for (int entry = 0; entry < STASH_ENTRIES; entry++) begin
      logic [15:0] stored_top;
      stored_top = stash_keys[entry*KEY_BITS + KEY_BITS - 16 +: 16];
      if (stash_match[entry] && stored_top[7:0] == 8'h00) begin
        stash_byte |= stored_top[15:8];
      end
    end
  end

  // Stash entries: the lowest free entry takes a failed token, and a reinsertion takes the lowest
  // valid one
  assign stash_free = ~stash_valid;
  assign stash_put = stash_free & (~stash_free + 1'b1);
  assign stash_free_one = stash_free != '0;
  assign stash_take = stash_valid & (~stash_valid + 1'b1);

  always_comb begin
    take_key = '0;
    take_fields = '0;
    take_side = 1'b0;
    hit_fields = '0;
    for (int entry = 0; entry < STASH_ENTRIES; entry++) begin
      take_key |= stash_keys[entry*KEY_BITS +: KEY_BITS] & {KEY_BITS{stash_take[entry]}};
      take_fields |= stash_fields[entry*2*META_WAY_BITS +: 2*META_WAY_BITS] & {2*META_WAY_BITS{stash_take[entry]}};
      take_side |= stash_side[entry] && stash_take[entry];
      hit_fields |= stash_fields[entry*2*META_WAY_BITS +: 2*META_WAY_BITS] & {2*META_WAY_BITS{stash_match[entry]}};
    end
  end

  always_comb begin
    for (int entry = 0; entry < STASH_ENTRIES; entry++) begin
      stash_write[entry] = (stash_fail && stash_put[entry])
                           || (state == PLACE_WRITE && stash_place && stash_match[entry]);
    end
  end

  always_ff @(posedge clk) begin
    if (sweeping) begin
      stash_valid <= '0;
    end else begin
      for (int entry = 0; entry < STASH_ENTRIES; entry++) begin
        if (stash_fail && stash_put[entry]) begin
          stash_valid[entry] <= 1'b1;
          stash_side[entry] <= side;
        end else if (state == REINSERT && stash_take[entry]) begin
          stash_valid[entry] <= 1'b0;
        end
      end
    end
  end

  for (genvar entry = 0; entry < STASH_ENTRIES; entry++) begin : g_stash
    logic                      entry_clk;
    logic [KEY_BITS-1:0]       key;
    logic [META_WAY_BITS-1:0]  lower_field;
    logic [META_WAY_BITS-1:0]  upper_field;

    tse_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (stash_write[entry]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    // A needle on a stashed token writes field A or B from the decision, and a packed posting
    // byte 15 of the key word. A failed token comes from the carried token's registers.
    always_ff @(posedge entry_clk) begin
      if (state == PLACE_WRITE) begin
        if (access_way) begin
          upper_field <= carry_meta;
        end else begin
          lower_field <= carry_meta;
        end
        if (write_packed) begin
          key[KEY_BITS-1 -: 8] <= write_byte;
        end
      end else begin
        key <= request_key;
        lower_field <= carry_meta;
        upper_field <= carry_pair ? carry_meta_upper : '0;
      end
    end

    assign stash_keys[entry*KEY_BITS +: KEY_BITS] = key;
    assign stash_fields[entry*2*META_WAY_BITS +: 2*META_WAY_BITS] = {upper_field, lower_field};
  end

  // Write response
  assign failure_status = (success_status == STATUS_MERGED) ? STATUS_POSTINGS_FULL : STATUS_DICTIONARY_FULL;

  always_comb begin
    response_valid = 1'b0;
    response_status = success_status;
    case (state)
      SWEEP: begin
        response_valid = clearing && sweep_last;
        response_status = STATUS_CLEARED;
      end
      RESPOND, PLACE_WRITE: begin
        response_valid = 1'b1;
      end
      WALK_STEP: begin
        response_valid = chain_end && !reinsert_next;
      end
      UNDO_WRITE: begin
        response_valid = evictions == 1 && !retry_walk;
        response_status = failure_status;
      end
      default: begin
      end
    endcase
  end

endmodule
