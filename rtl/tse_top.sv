// Token search engine top level
module tse_top
  import tse_pkg::*;
  import tse_store_pkg::*;
  import tse_command_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // Log stream and configuration packets
  input  logic [127:0]              s_axis_tdata,
  input  logic [15:0]               s_axis_tkeep,
  input  logic                      s_axis_tlast,
  input  logic                      s_axis_tuser,
  input  logic                      s_axis_tvalid,
  output logic                      s_axis_tready,

  // Match records and status words
  output logic [63:0]               m_axis_tdata,
  output logic                      m_axis_tuser,
  output logic                      m_axis_tlast,
  output logic                      m_axis_tvalid,
  input  logic                      m_axis_tready,

  // Scan, stitched after synthesis
  input  logic                      scan_en,
  input  logic [SCAN_PORTS_TOP-1:0] scan_in,
  output logic [SCAN_PORTS_TOP-1:0] scan_out
);

  // Reset: registered at the pin, then once in the strip; each bank registers it again
  logic reset_pin_n;
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_pin_n <= rst_n;
    reset_n <= reset_pin_n;
  end

  // Port enables. Both fall at the first edge that samples rst_n low. The input also closes
  // during a clear sweep, while the output, once up, stays up so that a pending word is kept.
  logic [BANKS-1:0] bank_ready;
  logic [BANKS-1:0] bank_ready_q;
  logic             banks_ready;
  logic             accept_enable;
  logic             output_enable;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_ready_q <= '0;
      banks_ready <= 1'b0;
    end else begin
      bank_ready_q <= bank_ready;
      banks_ready <= &bank_ready_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_enable <= 1'b0;
      output_enable <= 1'b0;
    end else begin
      accept_enable <= reset_n && banks_ready;
      if (reset_n && banks_ready) begin
        output_enable <= 1'b1;
      end
    end
  end

  // Input slice
  logic         beat_valid;
  logic         beat_ready;
  logic [127:0] beat_data;
  logic [15:0]  beat_keep;
  logic         beat_last;
  logic         beat_user;
  command_class_t beat_class;

  tse_axis_in u_axis_in (
    .clk           (clk),
    .rst_n         (reset_n),
    .accept_enable (accept_enable),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat_data     (beat_data),
    .beat_keep     (beat_keep),
    .beat_last     (beat_last),
    .beat_user     (beat_user),
    .beat_class    (beat_class)
  );

  // Configuration beats to tse_config, log beats to the tokenizer
  logic log_beat_ready;
  logic config_beat_ready;
  logic log_beat_taken;

  assign beat_ready = beat_user ? config_beat_ready : log_beat_ready;
  assign log_beat_taken = beat_valid && !beat_user && log_beat_ready;

  // Configuration
  logic [63:0]             delimiters;
  logic [7:0]              record_end;
  logic [QUERIES-1:0]      query_enable;
  logic [QUERIES*2-1:0]    query_last;
  logic                    cfg_write_valid;
  logic                    cfg_write_ready;
  logic [KEY_BITS-1:0]     cfg_write_key;
  logic [LEN_BITS-1:0]     cfg_write_length;
  logic [POSTING_BITS-1:0] cfg_write_posting;
  logic [BANK_BITS-1:0]    cfg_write_bank;
  logic [TAG_BITS-1:0]     cfg_write_tag;
  logic [BANKS-1:0]        cfg_response_valid;
  logic [2:0]              cfg_response_status;
  logic [BANKS-1:0]        parity_error;
  logic                    number_write;
  logic [31:0]             number_value;
  logic                    status_request;
  logic                    status_free;
  logic [27:0]             status_fields;
  logic                    tokenizer_busy;
  logic                    hash_busy;
  logic                    issue_busy;
  logic                    window_empty;
  logic                    sequencer_idle;
  logic                    output_empty;

  tse_config u_config (
    .clk                 (clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .beat_valid          (beat_valid && beat_user),
    .beat_ready          (config_beat_ready),
    .beat_data           (beat_data),
    .beat_class          (beat_class),
    .log_beat_taken      (log_beat_taken),
    .tokenizer_busy      (tokenizer_busy),
    .hash_busy           (hash_busy),
    .issue_busy          (issue_busy),
    .window_empty        (window_empty),
    .sequencer_idle      (sequencer_idle),
    .output_empty        (output_empty),
    .delimiters          (delimiters),
    .record_end          (record_end),
    .query_enable        (query_enable),
    .query_last          (query_last),
    .cfg_write_valid     (cfg_write_valid),
    .cfg_write_ready     (cfg_write_ready),
    .cfg_write_key       (cfg_write_key),
    .cfg_write_length    (cfg_write_length),
    .cfg_write_posting   (cfg_write_posting),
    .cfg_write_bank      (cfg_write_bank),
    .cfg_write_tag       (cfg_write_tag),
    .cfg_response_valid  (cfg_response_valid),
    .cfg_response_status (cfg_response_status),
    .parity_error        (parity_error),
    .number_write        (number_write),
    .number_value        (number_value),
    .status_request      (status_request),
    .status_free         (status_free),
    .status_fields       (status_fields)
  );

  // Tokenizer
  logic                       token_group_valid;
  logic                       token_group_ready;
  logic [ENDS_BITS-1:0]       token_group_ends_before;
  logic [LANES-1:0]           token_group_valid_lanes;
  logic [LANES-1:0]           token_group_overlong;
  logic [LANES*KEY_BITS-1:0]  token_group_key;
  logic [LANES*LEN_BITS-1:0]  token_group_length;
  logic [LANES*ENDS_BITS-1:0] token_group_ends_after;

  tse_tokenizer u_tokenizer (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .beat_valid        (beat_valid && !beat_user),
    .beat_ready        (log_beat_ready),
    .beat_data         (beat_data),
    .beat_keep         (beat_keep),
    .beat_last         (beat_last),
    .delimiters        (delimiters),
    .record_end        (record_end),
    .group_valid       (token_group_valid),
    .group_ready       (token_group_ready),
    .group_ends_before (token_group_ends_before),
    .token_valid       (token_group_valid_lanes),
    .token_overlong    (token_group_overlong),
    .token_key         (token_group_key),
    .token_length      (token_group_length),
    .token_ends_after  (token_group_ends_after),
    .busy              (tokenizer_busy)
  );

  // Bank bits of the hash
  logic                       group_valid;
  logic                       group_ready;
  logic [ENDS_BITS-1:0]       group_ends_before;
  logic [LANES-1:0]           token_valid;
  logic [LANES-1:0]           token_overlong;
  logic [LANES*KEY_BITS-1:0]  token_key;
  logic [LANES*LEN_BITS-1:0]  token_length;
  logic [LANES*ENDS_BITS-1:0] token_ends_after;
  logic [LANES*BANK_BITS-1:0] token_bank;

  tse_hash u_hash (
    .clk                  (clk),
    .rst_n                (reset_n),
    .scan_en              (scan_en),
    .in_group_valid       (token_group_valid),
    .in_group_ready       (token_group_ready),
    .in_group_ends_before (token_group_ends_before),
    .in_token_valid       (token_group_valid_lanes),
    .in_token_overlong    (token_group_overlong),
    .in_token_key         (token_group_key),
    .in_token_length      (token_group_length),
    .in_token_ends_after  (token_group_ends_after),
    .group_valid          (group_valid),
    .group_ready          (group_ready),
    .group_ends_before    (group_ends_before),
    .token_valid          (token_valid),
    .token_overlong       (token_overlong),
    .token_key            (token_key),
    .token_length         (token_length),
    .token_ends_after     (token_ends_after),
    .token_bank           (token_bank),
    .busy                 (hash_busy)
  );

  // Issue into the lane request registers
  logic                          window_free;
  logic                          alloc_valid;
  logic [ENDS_BITS-1:0]          alloc_ends_before;
  logic [LANES-1:0]              alloc_token_valid;
  logic [LANES-1:0]              alloc_lookup;
  logic [LANES*ENDS_BITS-1:0]    alloc_ends_after;
  logic [LANES*BANK_BITS-1:0]    alloc_bank;
  logic [LANES*STORE_BITS-1:0]   alloc_entry;
  logic [BANKS*RELEASE_BITS-1:0] store_release;
  logic [BANKS*LANES-1:0]        req_valid;
  logic [LANES*KEY_BITS-1:0]     req_key;
  logic [LANES*LEN_BITS-1:0]     req_length;
  logic [LANES*TAG_BITS-1:0]     req_tag;
  logic [LANES-1:0]              req_write;
  logic [LANES*POSTING_BITS-1:0] req_posting;
  logic [BANKS*LANES-1:0]        credit_return;

  tse_issue u_issue (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .group_valid       (group_valid),
    .group_ready       (group_ready),
    .group_ends_before (group_ends_before),
    .token_valid       (token_valid),
    .token_overlong    (token_overlong),
    .token_key         (token_key),
    .token_length      (token_length),
    .token_ends_after  (token_ends_after),
    .token_bank        (token_bank),
    .cfg_write_valid   (cfg_write_valid),
    .cfg_write_ready   (cfg_write_ready),
    .cfg_write_key     (cfg_write_key),
    .cfg_write_length  (cfg_write_length),
    .cfg_write_posting (cfg_write_posting),
    .cfg_write_bank    (cfg_write_bank),
    .cfg_write_tag     (cfg_write_tag),
    .window_free       (window_free),
    .alloc_valid       (alloc_valid),
    .alloc_ends_before (alloc_ends_before),
    .alloc_token_valid (alloc_token_valid),
    .alloc_lookup      (alloc_lookup),
    .alloc_ends_after  (alloc_ends_after),
    .alloc_bank        (alloc_bank),
    .alloc_entry       (alloc_entry),
    .store_release     (store_release),
    .req_valid         (req_valid),
    .req_key           (req_key),
    .req_length        (req_length),
    .req_tag           (req_tag),
    .req_write         (req_write),
    .req_posting       (req_posting),
    .credit_return     (credit_return),
    .busy              (issue_busy)
  );

  // Banks
  logic [BANKS-1:0]                  rsp_valid;
  logic [BANKS*LANE_BITS-1:0]        rsp_lane;
  logic [BANKS*TAG_BITS-1:0]         rsp_tag;
  logic [BANKS-1:0]                  rsp_hit;
  logic [BANKS*RSP_POSTING_BITS-1:0] rsp_postings;
  logic [BANKS*3-1:0]                rsp_status;
  logic [BANKS-1:0]                  rsp_parity_error;

  localparam int BANK_SCAN_BASE = SCAN_CHAINS_TOP;

  // The plan names the placements u_bank0 to u_bank7, so they are written out
  tse_bank u_bank0 (
    .clk              (clk),
    .rst_n            (reset_n),
    .req_valid        (req_valid[0*LANES +: LANES]),
    .req_key          (req_key),
    .req_length       (req_length),
    .req_tag          (req_tag),
    .req_write        (req_write),
    .req_posting      (req_posting),
    .rsp_valid        (rsp_valid[0]),
    .rsp_lane         (rsp_lane[0*LANE_BITS +: LANE_BITS]),
    .rsp_tag          (rsp_tag[0*TAG_BITS +: TAG_BITS]),
    .rsp_hit          (rsp_hit[0]),
    .rsp_postings     (rsp_postings[0*RSP_POSTING_BITS +: RSP_POSTING_BITS]),
    .rsp_status       (rsp_status[0*3 +: 3]),
    .rsp_parity_error (rsp_parity_error[0]),
    .credit_return    (credit_return[0*LANES +: LANES]),
    .bank_ready       (bank_ready[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[BANK_SCAN_BASE +: SCAN_CHAINS_BANK]),
    .scan_out         (scan_out[BANK_SCAN_BASE +: SCAN_CHAINS_BANK])
  );

  tse_bank u_bank1 (
    .clk              (clk),
    .rst_n            (reset_n),
    .req_valid        (req_valid[1*LANES +: LANES]),
    .req_key          (req_key),
    .req_length       (req_length),
    .req_tag          (req_tag),
    .req_write        (req_write),
    .req_posting      (req_posting),
    .rsp_valid        (rsp_valid[1]),
    .rsp_lane         (rsp_lane[1*LANE_BITS +: LANE_BITS]),
    .rsp_tag          (rsp_tag[1*TAG_BITS +: TAG_BITS]),
    .rsp_hit          (rsp_hit[1]),
    .rsp_postings     (rsp_postings[1*RSP_POSTING_BITS +: RSP_POSTING_BITS]),
    .rsp_status       (rsp_status[1*3 +: 3]),
    .rsp_parity_error (rsp_parity_error[1]),
    .credit_return    (credit_return[1*LANES +: LANES]),
    .bank_ready       (bank_ready[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[BANK_SCAN_BASE + 1*SCAN_CHAINS_BANK +: SCAN_CHAINS_BANK]),
    .scan_out         (scan_out[BANK_SCAN_BASE + 1*SCAN_CHAINS_BANK +: SCAN_CHAINS_BANK])
  );

  tse_bank u_bank2 (
    .clk              (clk),
    .rst_n            (reset_n),
    .req_valid        (req_valid[2*LANES +: LANES]),
    .req_key          (req_key),
    .req_length       (req_length),
    .req_tag          (req_tag),
    .req_write        (req_write),
    .req_posting      (req_posting),
    .rsp_valid        (rsp_valid[2]),
    .rsp_lane         (rsp_lane[2*LANE_BITS +: LANE_BITS]),
    .rsp_tag          (rsp_tag[2*TAG_BITS +: TAG_BITS]),
    .rsp_hit          (rsp_hit[2]),
    .rsp_postings     (rsp_postings[2*RSP_POSTING_BITS +: RSP_POSTING_BITS]),
    .rsp_status       (rsp_status[2*3 +: 3]),
    .rsp_parity_error (rsp_parity_error[2]),
    .credit_return    (credit_return[2*LANES +: LANES]),
    .bank_ready       (bank_ready[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[BANK_SCAN_BASE + 2*SCAN_CHAINS_BANK +: SCAN_CHAINS_BANK]),
    .scan_out         (scan_out[BANK_SCAN_BASE + 2*SCAN_CHAINS_BANK +: SCAN_CHAINS_BANK])
  );

  tse_bank u_bank3 (
    .clk              (clk),
    .rst_n            (reset_n),
    .req_valid        (req_valid[3*LANES +: LANES]),
    .req_key          (req_key),
    .req_length       (req_length),
    .req_tag          (req_tag),
    .req_write        (req_write),
    .req_posting      (req_posting),
    .rsp_valid        (rsp_valid[3]),
    .rsp_lane         (rsp_lane[3*LANE_BITS +: LANE_BITS]),
    .rsp_tag          (rsp_tag[3*TAG_BITS +: TAG_BITS]),
    .rsp_hit          (rsp_hit[3]),
    .rsp_postings     (rsp_postings[3*RSP_POSTING_BITS +: RSP_POSTING_BITS]),
    .rsp_status       (rsp_status[3*3 +: 3]),
    .rsp_parity_error (rsp_parity_error[3]),
    .credit_return    (credit_return[3*LANES +: LANES]),
    .bank_ready       (bank_ready[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[BANK_SCAN_BASE + 3*SCAN_CHAINS_BANK +: SCAN_CHAINS_BANK]),
    .scan_out         (scan_out[BANK_SCAN_BASE + 3*SCAN_CHAINS_BANK +: SCAN_CHAINS_BANK])
  );

  tse_bank u_bank4 (
    .clk              (clk),
    .rst_n            (reset_n),
    .req_valid        (req_valid[4*LANES +: LANES]),
    .req_key          (req_key),
    .req_length       (req_length),
    .req_tag          (req_tag),
    .req_write        (req_write),
    .req_posting      (req_posting),
    .rsp_valid        (rsp_valid[4]),
    .rsp_lane         (rsp_lane[4*LANE_BITS +: LANE_BITS]),
    .rsp_tag          (rsp_tag[4*TAG_BITS +: TAG_BITS]),
    .rsp_hit          (rsp_hit[4]),
    .rsp_postings     (rsp_postings[4*RSP_POSTING_BITS +: RSP_POSTING_BITS]),
    .rsp_status       (rsp_status[4*3 +: 3]),
    .rsp_parity_error (rsp_parity_error[4]),
    .credit_return    (credit_return[4*LANES +: LANES]),
    .bank_ready       (bank_ready[4]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[BANK_SCAN_BASE + 4*SCAN_CHAINS_BANK +: SCAN_CHAINS_BANK]),
    .scan_out         (scan_out[BANK_SCAN_BASE + 4*SCAN_CHAINS_BANK +: SCAN_CHAINS_BANK])
  );

  tse_bank u_bank5 (
    .clk              (clk),
    .rst_n            (reset_n),
    .req_valid        (req_valid[5*LANES +: LANES]),
    .req_key          (req_key),
    .req_length       (req_length),
    .req_tag          (req_tag),
    .req_write        (req_write),
    .req_posting      (req_posting),
    .rsp_valid        (rsp_valid[5]),
    .rsp_lane         (rsp_lane[5*LANE_BITS +: LANE_BITS]),
    .rsp_tag          (rsp_tag[5*TAG_BITS +: TAG_BITS]),
    .rsp_hit          (rsp_hit[5]),
    .rsp_postings     (rsp_postings[5*RSP_POSTING_BITS +: RSP_POSTING_BITS]),
    .rsp_status       (rsp_status[5*3 +: 3]),
    .rsp_parity_error (rsp_parity_error[5]),
    .credit_return    (credit_return[5*LANES +: LANES]),
    .bank_ready       (bank_ready[5]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[BANK_SCAN_BASE + 5*SCAN_CHAINS_BANK +: SCAN_CHAINS_BANK]),
    .scan_out         (scan_out[BANK_SCAN_BASE + 5*SCAN_CHAINS_BANK +: SCAN_CHAINS_BANK])
  );

  tse_bank u_bank6 (
    .clk              (clk),
    .rst_n            (reset_n),
    .req_valid        (req_valid[6*LANES +: LANES]),
    .req_key          (req_key),
    .req_length       (req_length),
    .req_tag          (req_tag),
    .req_write        (req_write),
    .req_posting      (req_posting),
    .rsp_valid        (rsp_valid[6]),
    .rsp_lane         (rsp_lane[6*LANE_BITS +: LANE_BITS]),
    .rsp_tag          (rsp_tag[6*TAG_BITS +: TAG_BITS]),
    .rsp_hit          (rsp_hit[6]),
    .rsp_postings     (rsp_postings[6*RSP_POSTING_BITS +: RSP_POSTING_BITS]),
    .rsp_status       (rsp_status[6*3 +: 3]),
    .rsp_parity_error (rsp_parity_error[6]),
    .credit_return    (credit_return[6*LANES +: LANES]),
    .bank_ready       (bank_ready[6]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[BANK_SCAN_BASE + 6*SCAN_CHAINS_BANK +: SCAN_CHAINS_BANK]),
    .scan_out         (scan_out[BANK_SCAN_BASE + 6*SCAN_CHAINS_BANK +: SCAN_CHAINS_BANK])
  );

  tse_bank u_bank7 (
    .clk              (clk),
    .rst_n            (reset_n),
    .req_valid        (req_valid[7*LANES +: LANES]),
    .req_key          (req_key),
    .req_length       (req_length),
    .req_tag          (req_tag),
    .req_write        (req_write),
    .req_posting      (req_posting),
    .rsp_valid        (rsp_valid[7]),
    .rsp_lane         (rsp_lane[7*LANE_BITS +: LANE_BITS]),
    .rsp_tag          (rsp_tag[7*TAG_BITS +: TAG_BITS]),
    .rsp_hit          (rsp_hit[7]),
    .rsp_postings     (rsp_postings[7*RSP_POSTING_BITS +: RSP_POSTING_BITS]),
    .rsp_status       (rsp_status[7*3 +: 3]),
    .rsp_parity_error (rsp_parity_error[7]),
    .credit_return    (credit_return[7*LANES +: LANES]),
    .bank_ready       (bank_ready[7]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[BANK_SCAN_BASE + 7*SCAN_CHAINS_BANK +: SCAN_CHAINS_BANK]),
    .scan_out         (scan_out[BANK_SCAN_BASE + 7*SCAN_CHAINS_BANK +: SCAN_CHAINS_BANK])
  );

  // Top chains are stitched after synthesis
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in[SCAN_CHAINS_TOP-1:0];
  assign scan_out[SCAN_CHAINS_TOP-1:0] = '0;

  // Result stores, reorder window and head register
  logic                              head_valid;
  logic                              head_take;
  logic [ENDS_BITS-1:0]              head_ends_before;
  logic [LANES-1:0]                  head_token_valid;
  logic [LANES-1:0]                  head_lookup;
  logic [LANES*ENDS_BITS-1:0]        head_ends_after;
  logic [LANES*RSP_POSTING_BITS-1:0] head_postings;

  tse_reorder u_reorder (
    .clk                 (clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .alloc_valid         (alloc_valid),
    .alloc_ends_before   (alloc_ends_before),
    .alloc_token_valid   (alloc_token_valid),
    .alloc_lookup        (alloc_lookup),
    .alloc_ends_after    (alloc_ends_after),
    .alloc_bank          (alloc_bank),
    .alloc_entry         (alloc_entry),
    .window_free         (window_free),
    .window_empty        (window_empty),
    .rsp_valid           (rsp_valid),
    .rsp_lane            (rsp_lane),
    .rsp_tag             (rsp_tag),
    .rsp_hit             (rsp_hit),
    .rsp_postings        (rsp_postings),
    .rsp_status          (rsp_status),
    .rsp_parity_error    (rsp_parity_error),
    .head_valid          (head_valid),
    .head_take           (head_take),
    .head_ends_before    (head_ends_before),
    .head_token_valid    (head_token_valid),
    .head_lookup         (head_lookup),
    .head_ends_after     (head_ends_after),
    .head_postings       (head_postings),
    .store_release       (store_release),
    .cfg_response_valid  (cfg_response_valid),
    .cfg_response_status (cfg_response_status),
    .parity_error        (parity_error),
    .request_valid       (req_valid),
    .request_tag         (req_tag)
  );

  // Sequencer
  logic        word_valid;
  logic        word_ready;
  logic        word_user;
  logic [63:0] word_data;
  logic        word_wrap_after;

  tse_sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .head_valid       (head_valid),
    .head_take        (head_take),
    .head_ends_before (head_ends_before),
    .head_token_valid (head_token_valid),
    .head_lookup      (head_lookup),
    .head_ends_after  (head_ends_after),
    .head_postings    (head_postings),
    .query_enable     (query_enable),
    .query_last       (query_last),
    .number_write     (number_write),
    .number_value     (number_value),
    .status_request   (status_request),
    .status_free      (status_free),
    .status_fields    (status_fields),
    .word_valid       (word_valid),
    .word_ready       (word_ready),
    .word_user        (word_user),
    .word_data        (word_data),
    .word_wrap_after  (word_wrap_after),
    .idle             (sequencer_idle)
  );

  // Output queue and m_axis slice
  tse_axis_out u_axis_out (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .output_enable   (output_enable),
    .word_valid      (word_valid),
    .word_ready      (word_ready),
    .word_user       (word_user),
    .word_data       (word_data),
    .word_wrap_after (word_wrap_after),
    .status_fields   (status_fields),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tuser    (m_axis_tuser),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .empty           (output_empty)
  );

endmodule
