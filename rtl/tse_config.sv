// Configuration decoder, settings, dictionary writes and status counters.
// A configuration beat waits at the input slice until nothing from earlier log beats is left in
// the engine, then its command is applied. Needle and clear commands send their writes on lane 0
// and take their last beat only when every response is back, so the log stream resumes after the
// dictionary has settled. The sequencer copies the status counters into a reply when it takes
// the command, and wrap words take them on their way out.
module tse_config
  import tse_pkg::*;
  import tse_command_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Configuration beats at the input slice output
  input  logic                    beat_valid,
  output logic                    beat_ready,
  input  logic [127:0]            beat_data,
  input  command_class_t          beat_class,
  input  logic                    log_beat_taken,

  // Barrier: every stage empty of earlier log beats
  input  logic                    tokenizer_busy,
  input  logic                    hash_busy,
  input  logic                    issue_busy,
  input  logic                    window_empty,
  input  logic                    sequencer_idle,
  input  logic                    output_empty,

  // Settings
  output logic [63:0]             delimiters,
  output logic [7:0]              record_end,
  output logic [QUERIES-1:0]      query_enable,
  output logic [QUERIES*2-1:0]    query_last,

  // Dictionary writes on lane 0
  output logic                    cfg_write_valid,
  input  logic                    cfg_write_ready,
  output logic [KEY_BITS-1:0]     cfg_write_key,
  output logic [LEN_BITS-1:0]     cfg_write_length,
  output logic [POSTING_BITS-1:0] cfg_write_posting,
  output logic [BANK_BITS-1:0]    cfg_write_bank,
  output logic [TAG_BITS-1:0]     cfg_write_tag,
  input  logic [BANKS-1:0]        cfg_response_valid,
  input  logic [2:0]              cfg_response_status,
  input  logic [BANKS-1:0]        parity_error,

  // Sequencer commands
  output logic                    number_write,
  output logic [31:0]             number_value,
  output logic                    status_request,
  input  logic                    status_free,

  output logic [27:0]             status_fields
);

  typedef enum logic [2:0] {
    IDLE,
    NEEDLE_KEY,
    NEEDLE_HASH,
    NEEDLE_SEND,
    NEEDLE_DROP,
    NEEDLE_WAIT,
    CLEAR_SEND,
    CLEAR_WAIT
  } state_t;

  localparam int COUNTER_BITS = 12;

  state_t                  state;
  logic                    barrier_armed;
  logic                    quiet;
  logic                    quiet_q;
  logic                    start;
  logic                    idle_open;
  logic                    query_command_valid;
  logic [QUERY_BITS-1:0]   needle_query;
  logic [1:0]              needle_position;
  logic [LEN_BITS-1:0]     needle_length;
  logic                    needle_length_valid;
  logic                    needle_key_token;
  logic [BANK_BITS-1:0]    needle_bank;
  logic [KEY_BITS-1:0]     needle_key;
  logic                    key_clk;
  logic [BANK_BITS-1:0]    clear_bank;
  logic [BANKS-1:0]        clear_answered;
  logic                    clear_done;
  logic                    delimiters_load;
  logic                    delimiters_clk;
  logic                    needle_response;
  logic                    needle_dropped;
  logic                    needle_done;
  logic [BANKS-1:0]        response_valid_q;
  logic [2:0]              response_status_q;
  logic [3:0]              last_outcome;
  logic [COUNTER_BITS-1:0] failed_needles;
  logic [COUNTER_BITS-1:0] parity_errors;
  logic [COUNTER_BITS:0]   parity_sum;

  // Barrier: armed by every log beat, passed by the first configuration beat after it
  assign quiet = !tokenizer_busy && !hash_busy && !issue_busy && window_empty && sequencer_idle
                 && output_empty;
  assign start = state == IDLE && beat_valid && (!barrier_armed || quiet_q);

  // The barrier reads a registered copy of quiet, since output_empty comes from the east edge. Each
  // stage's valid rises at the edge where the stage before it lets the beat go, so an engine that
  // is empty stays empty until the next log beat is taken. A beat taken in the sampled cycle is in
  // the tokenizer after the edge, so that cycle does not count as quiet.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_q <= 1'b0;
    end else begin
      quiet_q <= quiet && !log_beat_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      barrier_armed <= 1'b0;
    end else if (log_beat_taken) begin
      barrier_armed <= 1'b1;
    end else if (start) begin
      barrier_armed <= 1'b0;
    end
  end

  // Command sequence. beat_ready and the command strobes decode registers alone: the state, the
  // barrier, the slice's command class and beat_valid, the registered write answers and the
  // sequencer's status_free. A status command is taken when the sequencer takes its reply.
  // beat_ready leaves out beat_valid, since the slice loads a new beat whenever it has none: the
  // gates where the slice's class flops meet it then sit in the slice's region at the west edge,
  // and start, which the strobes and clock gates here take, stays beside this unit.
  assign idle_open = state == IDLE && (!barrier_armed || quiet_q);
  assign status_request = start && beat_class.status;
  assign number_write = start && beat_class.record_number;
  assign cfg_write_valid = state == NEEDLE_SEND || state == CLEAR_SEND;
  assign beat_ready = (idle_open && (beat_class.status ? status_free : !beat_class.clear))
                      || (state == NEEDLE_WAIT && needle_done)
                      || (state == CLEAR_WAIT && clear_done);

  // The window's responses are registered here first, because the wait states' beat_ready goes
  // on to the input slice's load enables at the west edge. A write's answer takes one cycle more.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid_q <= '0;
    end else begin
      response_valid_q <= cfg_response_valid;
    end
    response_status_q <= cfg_response_status;
  end

  assign needle_response = response_valid_q != '0;

  // A dropped needle ends like an answered one, from a register, so that beat_ready stays a
  // function of registers on its way to the input slice
  always_ff @(posedge clk) begin
    needle_dropped <= state == NEEDLE_DROP;
  end

  assign needle_done = needle_response || needle_dropped;

  // Each bank answers its clear once, so the clear is done when every bank has answered, counted
  // as a mask rather than a sum so that beat_ready stays a few gates from the registers
  assign clear_done = &(clear_answered | response_valid_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      clear_bank <= '0;
      clear_answered <= '0;
    end else begin
      case (state)
        IDLE: begin
          clear_bank <= '0;
          clear_answered <= '0;
          if (start && beat_class.needle) begin
            state <= NEEDLE_KEY;
          end else if (start && beat_class.clear) begin
            state <= CLEAR_SEND;
          end
        end
        NEEDLE_KEY: begin
          if (log_beat_taken) begin
            state <= IDLE;
          end else if (beat_valid) begin
            state <= NEEDLE_HASH;
          end
        end
        NEEDLE_HASH: begin
          state <= needle_key_token ? NEEDLE_SEND : NEEDLE_DROP;
        end
        NEEDLE_SEND: begin
          if (cfg_write_ready) begin
            state <= NEEDLE_WAIT;
          end
        end
        NEEDLE_DROP: begin
          state <= NEEDLE_WAIT;
        end
        NEEDLE_WAIT: begin
          if (needle_done) begin
            state <= IDLE;
          end
        end
        CLEAR_SEND: begin
          clear_answered <= clear_answered | response_valid_q;
          if (cfg_write_ready) begin
            clear_bank <= clear_bank + 1'b1;
            if (clear_bank == BANK_BITS'(BANKS - 1)) begin
              state <= CLEAR_WAIT;
            end
          end
        end
        CLEAR_WAIT: begin
          clear_answered <= clear_answered | response_valid_q;
          if (beat_ready) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // A needle is written only if its key is a token of the stated length, non-zero bytes up to it
  // and zeros above, because a walk in the bank takes a moved token's length from its key. The
  // check picks the next state, so that the write valid and beat_ready decode the state alone.
  always_comb begin
    needle_key_token = needle_length_valid;
    for (int index = 0; index < KEY_BYTES; index++) begin
      if ((LEN_BITS'(index) < needle_length) != (needle_key[8*index +: 8] != 8'h00)) begin
        needle_key_token = 1'b0;
      end
    end
  end

  // Needle operands, and the bank from a copy of the key beat
  always_ff @(posedge clk) begin
    if (start && beat_class.needle) begin
      needle_query <= beat_data[8 +: QUERY_BITS];
      needle_position <= beat_data[16 +: 2];
      needle_length <= beat_data[24 +: LEN_BITS];
      needle_length_valid <= beat_class.needle_length_valid;
    end
    if (state == NEEDLE_HASH) begin
      needle_bank <= BANK_BITS'(token_hash(needle_key, needle_length));
    end
  end

  // The key beat is copied here before it is hashed, since the input slice sits at the west edge
  // and the hash takes most of a cycle on its own
  tse_clock_gate u_key_gate (
    .clk       (clk),
    .enable    (state == NEEDLE_KEY),
    .scan_en   (scan_en),
    .gated_clk (key_clk)
  );

  always_ff @(posedge key_clk) begin
    needle_key <= beat_data;
  end

  // A clear is a write with an empty posting mask to every bank
  assign cfg_write_key = beat_data;
  assign cfg_write_length = needle_length;
  assign cfg_write_tag = {1'b1, {(TAG_BITS-1){1'b0}}};

  always_comb begin
    if (state == CLEAR_SEND) begin
      cfg_write_bank = clear_bank;
      cfg_write_posting = '0;
    end else begin
      cfg_write_bank = needle_bank;
      cfg_write_posting = {PHRASE_MAX'(1) << needle_position, needle_query};
    end
  end

  // Delimiters and record end
  assign delimiters_load = start && beat_class.delimiters;

  tse_clock_gate u_delimiters_gate (
    .clk       (clk),
    .enable    (delimiters_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (delimiters_clk)
  );

  always_ff @(posedge delimiters_clk) begin
    if (!rst_n) begin
      delimiters <= {40'h0, 8'h0D, 8'h09, 8'h20};
      record_end <= 8'h0A;
    end else begin
      delimiters <= beat_data[8 +: 64];
      record_end <= beat_data[72 +: 8];
    end
  end

  // Queries; a query number or phrase length out of range leaves the settings unchanged
  assign query_command_valid = start && beat_class.query;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      query_enable <= '0;
      query_last <= '0;
    end else if (query_command_valid) begin
      for (int query = 0; query < QUERIES; query++) begin
        if (beat_class.query_select[query]) begin
          query_enable[query] <= beat_class.query_enable;
          query_last[query*2 +: 2] <= beat_class.query_last;
        end
      end
    end
  end

  // Record number and status counters
  assign number_value = beat_data[8 +: 32];

  always_comb begin
    parity_sum = {1'b0, parity_errors};
    for (int bank = 0; bank < BANKS; bank++) begin
      parity_sum = parity_sum + (COUNTER_BITS+1)'(parity_error[bank]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_outcome <= '0;
      failed_needles <= '0;
      parity_errors <= '0;
    end else begin
      if (state == NEEDLE_WAIT && needle_response) begin
        last_outcome <= {1'b0, response_status_q};
        if ((response_status_q == STATUS_POSTINGS_FULL
             || response_status_q == STATUS_DICTIONARY_FULL) && failed_needles != '1) begin
          failed_needles <= failed_needles + 1'b1;
        end
      end
      parity_errors <= parity_sum[COUNTER_BITS] ? '1 : parity_sum[COUNTER_BITS-1:0];
    end
  end

  assign status_fields = {last_outcome, failed_needles, parity_errors};

endmodule
