// Response registers and reorder window.
// Each bank's response outputs are registered here first. A lookup response is then written into
// the window slot named by its tag, at its lane, while configuration write responses (tag bit 4)
// go to the configuration unit. The window holds 16 token groups in issue order, and the head group
// is offered to the sequencer once every token in it that needed a lookup has its result.
module tse_reorder
  import tse_pkg::*;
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
  output logic                              window_free,
  output logic [WINDOW_BITS-1:0]            window_tail,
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

  // Configuration write responses and parity errors
  output logic [BANKS-1:0]                  cfg_response_valid,
  output logic [2:0]                        cfg_response_status,
  output logic [BANKS-1:0]                  parity_error,

  // Lane request registers, watched by the latency assertion only
  input  logic [BANKS*LANES-1:0]            request_valid,
  input  logic [LANES*TAG_BITS-1:0]         request_tag
);

  // Response registers
  logic [BANKS-1:0]            response_valid;
  logic [LANE_BITS-1:0]        response_lane [BANKS];
  logic [TAG_BITS-1:0]         response_tag [BANKS];
  logic [RSP_POSTING_BITS-1:0] response_postings [BANKS];
  logic [2:0]                  response_status [BANKS];
  logic [BANKS-1:0]            response_parity_error;

  // Window slot and lane of each lookup response, decoded ahead of the register, since the
  // entry clock gates' enables would otherwise compare every bank's tag and lane in one cycle
  logic [WINDOW_GROUPS-1:0]    response_slot_hit [BANKS];
  logic [LANES-1:0]            response_lane_hit [BANKS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        response_slot_hit[bank] <= '0;
      end
    end else begin
      response_valid <= rsp_valid;
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int slot = 0; slot < WINDOW_GROUPS; slot++) begin
          response_slot_hit[bank][slot] <= rsp_valid[bank]
                                           && !rsp_tag[bank*TAG_BITS + TAG_BITS - 1]
                                           && rsp_tag[bank*TAG_BITS +: WINDOW_BITS] == WINDOW_BITS'(slot);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        response_lane_hit[bank][lane] <= rsp_lane[bank*LANE_BITS +: LANE_BITS] == LANE_BITS'(lane);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      response_lane[bank] <= rsp_lane[bank*LANE_BITS +: LANE_BITS];
      response_tag[bank] <= rsp_tag[bank*TAG_BITS +: TAG_BITS];
      response_postings[bank] <= rsp_postings[bank*RSP_POSTING_BITS +: RSP_POSTING_BITS];
      response_status[bank] <= rsp_status[bank*3 +: 3];
      response_parity_error[bank] <= rsp_parity_error[bank];
    end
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

  // Window state
  logic [WINDOW_GROUPS-1:0]    slot_valid;
  logic [LANES-1:0]            slot_done [WINDOW_GROUPS];
  logic [WINDOW_BITS-1:0]      tail;
  logic [ENDS_BITS-1:0]        slot_ends_before [WINDOW_GROUPS];
  logic [LANES-1:0]            slot_token_valid [WINDOW_GROUPS];
  logic [LANES-1:0]            slot_lookup [WINDOW_GROUPS];
  logic [LANES*ENDS_BITS-1:0]  slot_ends_after [WINDOW_GROUPS];
  logic [RSP_POSTING_BITS-1:0] slot_postings [WINDOW_GROUPS][LANES];

  // Lookup responses to (slot, lane) entries. Any bank can answer any entry, and under contention
  // several banks answer the same lane in one cycle, so each entry selects among all eight
  // response registers. One bank at most writes an entry in a cycle.
  logic [LANES-1:0]            entry_write [WINDOW_GROUPS];
  logic [RSP_POSTING_BITS-1:0] entry_data [WINDOW_GROUPS][LANES];
  logic [BANKS-1:0]            lookup_response;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      lookup_response[bank] = response_valid[bank] && !response_tag[bank][TAG_BITS-1];
    end
    for (int slot = 0; slot < WINDOW_GROUPS; slot++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        entry_write[slot][lane] = 1'b0;
        entry_data[slot][lane] = '0;
        for (int bank = 0; bank < BANKS; bank++) begin
          if (response_slot_hit[bank][slot] && response_lane_hit[bank][lane]) begin
            entry_write[slot][lane] = 1'b1;
            entry_data[slot][lane] = entry_data[slot][lane] | response_postings[bank];
          end
        end
      end
    end
  end

  // Head and tail. Both are also kept one-hot, since the head selects the wide read multiplexer
  // and the tail enables the slot clocks.
  logic [WINDOW_GROUPS-1:0] head_select;
  logic [WINDOW_GROUPS-1:0] tail_select;
  logic [WINDOW_GROUPS-1:0] slot_complete;

  always_comb begin
    for (int slot = 0; slot < WINDOW_GROUPS; slot++) begin
      slot_complete[slot] = slot_valid[slot] && ((slot_done[slot] | ~slot_lookup[slot]) == '1);
    end
  end

  assign window_tail = tail;
  assign window_free = (slot_valid & tail_select) == '0;
  assign window_empty = slot_valid == '0;
  assign head_valid = (slot_complete & head_select) != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      head_select <= WINDOW_GROUPS'(1);
      tail_select <= WINDOW_GROUPS'(1);
      slot_valid <= '0;
      for (int slot = 0; slot < WINDOW_GROUPS; slot++) begin
        slot_done[slot] <= '0;
      end
    end else begin
      if (alloc_valid) begin
        tail <= tail + 1'b1;
        tail_select <= {tail_select[WINDOW_GROUPS-2:0], tail_select[WINDOW_GROUPS-1]};
      end
      if (head_take) begin
        head_select <= {head_select[WINDOW_GROUPS-2:0], head_select[WINDOW_GROUPS-1]};
      end
      for (int slot = 0; slot < WINDOW_GROUPS; slot++) begin
        if (alloc_valid && tail_select[slot]) begin
          slot_valid[slot] <= 1'b1;
          slot_done[slot] <= '0;
        end else begin
          if (head_take && head_select[slot]) begin
            slot_valid[slot] <= 1'b0;
          end
          slot_done[slot] <= slot_done[slot] | entry_write[slot];
        end
      end
    end
  end

  // Window entries, each clocked only when written
  for (genvar slot = 0; slot < WINDOW_GROUPS; slot++) begin : g_slot
    logic                       group_clk;
    logic [ENDS_BITS-1:0]       ends_before_q;
    logic [LANES-1:0]           token_valid_q;
    logic [LANES-1:0]           lookup_q;
    logic [LANES*ENDS_BITS-1:0] ends_after_q;

    tse_clock_gate u_group_gate (
      .clk       (clk),
      .enable    (alloc_valid && tail_select[slot]),
      .scan_en   (scan_en),
      .gated_clk (group_clk)
    );

    always_ff @(posedge group_clk) begin
      ends_before_q <= alloc_ends_before;
      token_valid_q <= alloc_token_valid;
      lookup_q <= alloc_lookup;
      ends_after_q <= alloc_ends_after;
    end

    assign slot_ends_before[slot] = ends_before_q;
    assign slot_token_valid[slot] = token_valid_q;
    assign slot_lookup[slot] = lookup_q;
    assign slot_ends_after[slot] = ends_after_q;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      logic                        entry_clk;
      logic [RSP_POSTING_BITS-1:0] postings_q;

      tse_clock_gate u_entry_gate (
        .clk       (clk),
        .enable    (entry_write[slot][lane]),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        postings_q <= entry_data[slot][lane];
      end

      assign slot_postings[slot][lane] = postings_q;
    end
  end

  // Head group, an AND-OR multiplexer on the one-hot head
  always_comb begin
    head_ends_before = '0;
    head_token_valid = '0;
    head_lookup = '0;
    head_ends_after = '0;
    head_postings = '0;
    for (int slot = 0; slot < WINDOW_GROUPS; slot++) begin
      head_ends_before = head_ends_before | (slot_ends_before[slot] & {ENDS_BITS{head_select[slot]}});
      head_token_valid = head_token_valid | (slot_token_valid[slot] & {LANES{head_select[slot]}});
      head_lookup = head_lookup | (slot_lookup[slot] & {LANES{head_select[slot]}});
      head_ends_after = head_ends_after
                        | (slot_ends_after[slot] & {(LANES*ENDS_BITS){head_select[slot]}});
      for (int lane = 0; lane < LANES; lane++) begin
        head_postings[lane*RSP_POSTING_BITS +: RSP_POSTING_BITS] =
          head_postings[lane*RSP_POSTING_BITS +: RSP_POSTING_BITS]
          | (slot_postings[slot][lane] & {RSP_POSTING_BITS{head_select[slot]}});
      end
    end
  end

  // Protocol checks
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_response_check
    assert property (@(posedge clk) disable iff (!rst_n)
                     rsp_valid[bank] && !rsp_hit[bank]
                     |-> rsp_postings[bank*RSP_POSTING_BITS +: RSP_POSTING_BITS] == '0);
  end

  for (genvar slot = 0; slot < WINDOW_GROUPS; slot++) begin : g_entry_check
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      logic [BANKS-1:0] writers;

      always_comb begin
        for (int bank = 0; bank < BANKS; bank++) begin
          writers[bank] = lookup_response[bank]
                          && response_tag[bank][WINDOW_BITS-1:0] == WINDOW_BITS'(slot)
                          && response_lane[bank] == LANE_BITS'(lane);
        end
      end

      assert property (@(posedge clk) disable iff (!rst_n)
                       $onehot0(writers));
      assert property (@(posedge clk) disable iff (!rst_n)
                       entry_write[slot][lane] == (writers != '0));
      assert property (@(posedge clk) disable iff (!rst_n)
                       entry_write[slot][lane] |-> slot_valid[slot] && slot_lookup[slot][lane]
                                                   && !slot_done[slot][lane]);
    end
  end

  // Lookup latency at the registers. A lookup that leaves its lane request register while no other
  // request to its bank is in flight must be in the response register 6 cycles later, so that its
  // window entry is written at the 7th edge after the request register was loaded.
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
