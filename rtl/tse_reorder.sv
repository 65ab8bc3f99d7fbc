// Result stores, reorder window and head register.
// Each bank's responses are registered and stored beside the bank in its own result store, at the
// entry that the issue stage allocated and sent in the tag. The window keeps the issued groups in
// order with each lane's bank and entry. The oldest group moves into one of two prefetch sets in
// turn, whose read selects the stores load, and the older set's group moves into the head register
// once all its results are in. A set is refilled only once it is empty, so the stores' selects never
// wait for the head register's decision of the same cycle.
module tse_reorder
  import tse_pkg::*;
  import tse_store_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // Allocation at issue
  input  logic                              alloc_valid,
  input  logic [ENDS_BITS-1:0]              alloc_ends_before,
  input  logic [LANES-1:0]                  alloc_token_valid,
  input  logic [LANES-1:0]                  alloc_lookup,
  input  logic [LANES*ENDS_BITS-1:0]        alloc_ends_after,
  input  logic [LANES*BANK_BITS-1:0]        alloc_bank,
  input  logic [LANES*STORE_BITS-1:0]       alloc_entry,
  output logic                              window_free,
  output logic                              window_empty,

  // Bank responses, straight from the partitions
  input  logic [BANKS-1:0]                  rsp_valid,
  input  logic [BANKS*LANE_BITS-1:0]        rsp_lane,
  input  logic [BANKS*TAG_BITS-1:0]         rsp_tag,
  input  logic [BANKS-1:0]                  rsp_hit,
  input  logic [BANKS*RSP_POSTING_BITS-1:0] rsp_postings,
  input  logic [BANKS*3-1:0]                rsp_status,
  input  logic [BANKS-1:0]                  rsp_parity_error,

  // Head group to the sequencer
  output logic                              head_valid,
  input  logic                              head_take,
  output logic [ENDS_BITS-1:0]              head_ends_before,
  output logic [LANES-1:0]                  head_token_valid,
  output logic [LANES-1:0]                  head_lookup,
  output logic [LANES*ENDS_BITS-1:0]        head_ends_after,
  output logic [LANES*RSP_POSTING_BITS-1:0] head_postings,

  // Store entries taken by the head register
  output logic [BANKS*RELEASE_BITS-1:0]     store_release,

  // Configuration write responses and parity errors
  output logic [BANKS-1:0]                  cfg_response_valid,
  output logic [2:0]                        cfg_response_status,
  output logic [BANKS-1:0]                  parity_error,

  // Lane request registers, watched by the latency assertion only
  input  logic [BANKS*LANES-1:0]            request_valid,
  input  logic [LANES*TAG_BITS-1:0]         request_tag
);

  localparam int SLOT_BITS = ENDS_BITS + 2*LANES + LANES*ENDS_BITS + LANES*BANK_BITS
                             + LANES*STORE_BITS;

  // Window state
  logic [WINDOW_GROUPS-1:0] slot_valid;
  logic [WINDOW_GROUPS-1:0] head_select;
  logic [WINDOW_GROUPS-1:0] tail_select;
  logic [SLOT_BITS-1:0]     slot_data [WINDOW_GROUPS];
  logic [SLOT_BITS-1:0]     alloc_data;
  logic [SLOT_BITS-1:0]     oldest_data;
  logic                     oldest_valid;

  // Head state
  logic [PREFETCH_SETS-1:0] prefetch_valid;
  logic [PREFETCH_SETS-1:0] prefetch_load;
  logic                     fill_set;
  logic                     head_set;
  logic                     head_load;
  logic                     complete;
  logic                     taken;
  logic                     taken_set;

  assign alloc_data = {alloc_ends_before, alloc_token_valid, alloc_lookup, alloc_ends_after,
                       alloc_bank, alloc_entry};

  // Slots, each clocked only when its group is allocated
  for (genvar slot = 0; slot < WINDOW_GROUPS; slot++) begin : g_slot
    logic                 slot_clk;
    logic [SLOT_BITS-1:0] data_q;

    tse_clock_gate u_gate (
      .clk       (clk),
      .enable    (alloc_valid && tail_select[slot]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data_q <= alloc_data;
    end

    assign slot_data[slot] = data_q;
  end

  assign window_free = (slot_valid & tail_select) == '0;
  assign oldest_valid = (slot_valid & head_select) != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_select <= WINDOW_GROUPS'(1);
      tail_select <= WINDOW_GROUPS'(1);
      slot_valid <= '0;
    end else begin
      if (alloc_valid) begin
        tail_select <= {tail_select[WINDOW_GROUPS-2:0], tail_select[WINDOW_GROUPS-1]};
      end
      if (prefetch_load != '0) begin
        head_select <= {head_select[WINDOW_GROUPS-2:0], head_select[WINDOW_GROUPS-1]};
      end
      for (int slot = 0; slot < WINDOW_GROUPS; slot++) begin
        if (alloc_valid && tail_select[slot]) begin
          slot_valid[slot] <= 1'b1;
        end else if (prefetch_load != '0 && head_select[slot]) begin
          slot_valid[slot] <= 1'b0;
        end
      end
    end
  end

  // Oldest slot, an AND-OR multiplexer on the one-hot head
  always_comb begin
    oldest_data = '0;
    for (int slot = 0; slot < WINDOW_GROUPS; slot++) begin
      oldest_data = oldest_data | (slot_data[slot] & {SLOT_BITS{head_select[slot]}});
    end
  end

  logic [ENDS_BITS-1:0]        oldest_ends_before;
  logic [LANES-1:0]            oldest_token_valid;
  logic [LANES-1:0]            oldest_lookup;
  logic [LANES*ENDS_BITS-1:0]  oldest_ends_after;
  logic [LANES*BANK_BITS-1:0]  oldest_bank;
  logic [LANES*STORE_BITS-1:0] oldest_entry;

  assign {oldest_ends_before, oldest_token_valid, oldest_lookup, oldest_ends_after,
          oldest_bank, oldest_entry} = oldest_data;

  // Result stores
  logic [BANKS-1:0]                  response_valid;
  logic [LANE_BITS-1:0]              response_lane [BANKS];
  logic [TAG_BITS-1:0]               response_tag [BANKS];
  logic [2:0]                        response_status [BANKS];
  logic [BANKS-1:0]                  response_parity_error;
  logic [LANES*RSP_POSTING_BITS-1:0] store_postings [BANKS];
  logic [LANES-1:0]                  store_full [BANKS][PREFETCH_SETS];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_store
    tse_result_store #(
      .BANK (bank)
    ) u_store (
      .clk                   (clk),
      .rst_n                 (rst_n),
      .scan_en               (scan_en),
      .rsp_valid             (rsp_valid[bank]),
      .rsp_lane              (rsp_lane[bank*LANE_BITS +: LANE_BITS]),
      .rsp_tag               (rsp_tag[bank*TAG_BITS +: TAG_BITS]),
      .rsp_postings          (rsp_postings[bank*RSP_POSTING_BITS +: RSP_POSTING_BITS]),
      .rsp_status            (rsp_status[bank*3 +: 3]),
      .rsp_parity_error      (rsp_parity_error[bank]),
      .response_valid        (response_valid[bank]),
      .response_lane         (response_lane[bank]),
      .response_tag          (response_tag[bank]),
      .response_status       (response_status[bank]),
      .response_parity_error (response_parity_error[bank]),
      .prefetch_load         (prefetch_load),
      .slot_lookup           (oldest_lookup),
      .slot_bank             (oldest_bank),
      .slot_entry            (oldest_entry),
      .head_load             (head_load),
      .lane_full             (store_full[bank]),
      .lane_postings         (store_postings[bank]),
      .taken                 (taken),
      .taken_set             (taken_set),
      .release_count         (store_release[bank*RELEASE_BITS +: RELEASE_BITS])
    );
  end

  // Configuration responses and parity errors
  always_comb begin
    cfg_response_status = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      cfg_response_valid[bank] = response_valid[bank] && response_tag[bank][TAG_BITS-1];
      parity_error[bank] = response_valid[bank] && response_parity_error[bank];
      if (cfg_response_valid[bank]) begin
        cfg_response_status = cfg_response_status | response_status[bank];
      end
    end
  end

  // Prefetch sets, filled in turn from the oldest slot whenever the next one to fill is empty.
  // They and the head register take load enables rather than a clock gate, because their enables
  // come from the stores at the ends of the strip, late for a gate's early clock.
  logic [ENDS_BITS-1:0]       prefetch_ends_before [PREFETCH_SETS];
  logic [LANES-1:0]           prefetch_token_valid [PREFETCH_SETS];
  logic [LANES-1:0]           prefetch_lookup [PREFETCH_SETS];
  logic [LANES*ENDS_BITS-1:0] prefetch_ends_after [PREFETCH_SETS];

  always_comb begin
    for (int set = 0; set < PREFETCH_SETS; set++) begin
      prefetch_load[set] = oldest_valid && fill_set == 1'(set) && !prefetch_valid[set];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_valid <= '0;
      fill_set <= 1'b0;
      head_set <= 1'b0;
    end else begin
      for (int set = 0; set < PREFETCH_SETS; set++) begin
        if (prefetch_load[set]) begin
          prefetch_valid[set] <= 1'b1;
        end else if (head_load && head_set == 1'(set)) begin
          prefetch_valid[set] <= 1'b0;
        end
      end
      if (prefetch_load != '0) begin
        fill_set <= !fill_set;
      end
      if (head_load) begin
        head_set <= !head_set;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int set = 0; set < PREFETCH_SETS; set++) begin
      if (prefetch_load[set]) begin
        prefetch_ends_before[set] <= oldest_ends_before;
        prefetch_token_valid[set] <= oldest_token_valid;
        prefetch_lookup[set] <= oldest_lookup;
        prefetch_ends_after[set] <= oldest_ends_after;
      end
    end
  end

  // Head register, loaded from the older set once every looked-up lane's entry is full
  logic [LANES-1:0]                  lane_full [PREFETCH_SETS];
  logic [LANES*RSP_POSTING_BITS-1:0] lane_postings;

  always_comb begin
    lane_postings = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      lane_postings = lane_postings | store_postings[bank];
    end
    for (int set = 0; set < PREFETCH_SETS; set++) begin
      lane_full[set] = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        lane_full[set] = lane_full[set] | store_full[bank][set];
      end
    end
  end

  assign complete = prefetch_valid[head_set]
                    && ((lane_full[head_set] | ~prefetch_lookup[head_set]) == '1);
  assign head_load = complete && (!head_valid || head_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      taken <= 1'b0;
    end else begin
      taken <= head_load;
      if (head_load) begin
        head_valid <= 1'b1;
      end else if (head_take) begin
        head_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      taken_set <= head_set;
      head_ends_before <= prefetch_ends_before[head_set];
      head_token_valid <= prefetch_token_valid[head_set];
      head_lookup <= prefetch_lookup[head_set];
      head_ends_after <= prefetch_ends_after[head_set];
      head_postings <= lane_postings;
    end
  end

  assign window_empty = slot_valid == '0 && prefetch_valid == '0 && !head_valid;

  // Protocol checks
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_response_check
    assert property (@(posedge clk) disable iff (!rst_n)
                     rsp_valid[bank] && !rsp_hit[bank]
                     |-> rsp_postings[bank*RSP_POSTING_BITS +: RSP_POSTING_BITS] == '0);
  end

  assert property (@(posedge clk) disable iff (!rst_n)
                   head_take |-> head_valid);

  for (genvar set = 0; set < PREFETCH_SETS; set++) begin : g_reader_check
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      logic [BANKS-1:0] readers;

      for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
        assign readers[bank] = store_full[bank][set][lane];
      end

      assert property (@(posedge clk) disable iff (!rst_n)
                       $onehot0(readers));
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
                   prefetch_valid[head_set] || !prefetch_valid[!head_set]);

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_head_set_check
    assert property (@(posedge clk) disable iff (!rst_n)
                     g_store[bank].u_store.head_set == head_set);
  end

  // Lookup latency at the registers. A lookup that leaves its lane request register while no other
  // request to its bank is in flight must be in the response register 6 cycles later, so that its
  // store entry is written at the 7th edge after the request register was loaded.
  localparam int FLIGHT_BITS = 7;
  localparam logic [3:0] RESPONSE_AGE = 4'd6;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_latency_check
    logic [FLIGHT_BITS-1:0] in_flight;
    logic [LANE_BITS:0]     issued;
    logic [LANE_BITS-1:0]   issued_lane;
    logic                   solo_start;
    logic                   solo_valid;
    logic [3:0]             solo_age;
    logic [LANE_BITS-1:0]   solo_lane;
    logic [TAG_BITS-1:0]    solo_tag;

    always_comb begin
      issued = '0;
      issued_lane = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (request_valid[bank*LANES + lane]) begin
          issued = issued + 1'b1;
          issued_lane = LANE_BITS'(lane);
        end
      end
    end

    assign solo_start = issued == 1 && in_flight == '0
                        && !request_tag[issued_lane*TAG_BITS + TAG_BITS - 1];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_flight <= '0;
        solo_valid <= 1'b0;
        solo_age <= '0;
        solo_lane <= '0;
        solo_tag <= '0;
      end else begin
        in_flight <= in_flight + FLIGHT_BITS'(issued) - FLIGHT_BITS'(response_valid[bank]);
        if (solo_start) begin
          solo_valid <= 1'b1;
          solo_age <= 4'd1;
          solo_lane <= issued_lane;
          solo_tag <= request_tag[issued_lane*TAG_BITS +: TAG_BITS];
        end else if (response_valid[bank]) begin
          solo_valid <= 1'b0;
        end else if (solo_valid && solo_age != '1) begin
          solo_age <= solo_age + 1'b1;
        end
      end
    end

    assert property (@(posedge clk) disable iff (!rst_n)
                     solo_valid && response_valid[bank]
                     |-> solo_age == RESPONSE_AGE && response_lane[bank] == solo_lane
                         && response_tag[bank] == solo_tag);
    assert property (@(posedge clk) disable iff (!rst_n)
                     solo_valid |-> solo_age <= RESPONSE_AGE);
  end

endmodule
