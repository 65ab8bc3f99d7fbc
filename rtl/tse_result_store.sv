// Result store of one bank, placed beside the bank's lane ports.
// The bank's responses are registered here and each lookup result is written into the entry named
// by its tag, so no other bank ever writes this store. The entries are read for the head group
// through four sub-banks (entry i in sub-bank i mod 4, row i div 4). The full bits are read for
// both groups that the two prefetch sets hold and the postings for the older one, and an entry's
// full bit falls one edge after the head register took it.
module tse_result_store
  import tse_pkg::*;
  import tse_store_pkg::*;
#(
  parameter int BANK = 0
)
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // Bank response pins
  input  logic                              rsp_valid,
  input  logic [LANE_BITS-1:0]              rsp_lane,
  input  logic [TAG_BITS-1:0]               rsp_tag,
  input  logic [RSP_POSTING_BITS-1:0]       rsp_postings,
  input  logic [2:0]                        rsp_status,
  input  logic                              rsp_parity_error,

  // Response register
  output logic                              response_valid,
  output logic [LANE_BITS-1:0]              response_lane,
  output logic [TAG_BITS-1:0]               response_tag,
  output logic [2:0]                        response_status,
  output logic                              response_parity_error,

  // Groups to read, from the oldest window slot into one of the two prefetch sets
  input  logic [PREFETCH_SETS-1:0]          prefetch_load,
  input  logic [LANES-1:0]                  slot_lookup,
  input  logic [LANES*BANK_BITS-1:0]        slot_bank,
  input  logic [LANES*STORE_BITS-1:0]       slot_entry,

  // Full bits of each set's selected entries, and the head set's postings, zero where a lane
  // reads another bank. Each store keeps its own copy of the head set, turned by the head load,
  // so that the postings' read port starts from a register here.
  input  logic                              head_load,
  output logic [LANES-1:0]                  lane_full [PREFETCH_SETS],
  output logic [LANES*RSP_POSTING_BITS-1:0] lane_postings,

  // The set that the head register took at the last edge, and the entries counted back by the
  // issue stage
  input  logic                              taken,
  input  logic                              taken_set,
  output logic [RELEASE_BITS-1:0]           release_count
);

  localparam int SUBBANKS = STORE_SUBBANKS;
  localparam int STORE_ROW_COUNT = STORE_ROWS;

  // Response register, with the entry decoded ahead of it
  logic [RSP_POSTING_BITS-1:0] response_postings;
  logic [STORE_ENTRIES-1:0]    response_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      response_entry <= '0;
    end else begin
      response_valid <= rsp_valid;
      for (int entry = 0; entry < STORE_ENTRIES; entry++) begin
        response_entry[entry] <= rsp_valid && !rsp_tag[TAG_BITS-1]
                                 && rsp_tag[STORE_BITS-1:0] == STORE_BITS'(entry);
      end
    end
  end

  always_ff @(posedge clk) begin
    response_lane <= rsp_lane;
    response_tag <= rsp_tag;
    response_postings <= rsp_postings;
    response_status <= rsp_status;
    response_parity_error <= rsp_parity_error;
  end

  // Entries
  logic [STORE_ENTRIES-1:0]    full;
  logic [STORE_ENTRIES-1:0]    released;
  logic [RSP_POSTING_BITS-1:0] entry_postings [STORE_ENTRIES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= '0;
    end else begin
      full <= (full & ~released) | response_entry;
    end
  end

  for (genvar entry = 0; entry < STORE_ENTRIES; entry++) begin : g_entry
    logic                        entry_clk;
    logic [RSP_POSTING_BITS-1:0] postings_q;

    tse_clock_gate u_gate (
      .clk       (clk),
      .enable    (response_entry[entry]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      postings_q <= response_postings;
    end

    assign entry_postings[entry] = postings_q;
  end

  // Read selects of the two prefetched groups: each lane's sub-bank in this store, and each
  // sub-bank's row. A set is loaded only while empty, so that the head register's choice, made in
  // the middle of the strip, never has to come back here within the cycle.
  logic [SUBBANKS-1:0]        lane_select [PREFETCH_SETS][LANES];
  logic [STORE_ROW_COUNT-1:0] row_select [PREFETCH_SETS][SUBBANKS];
  logic [SUBBANKS-1:0]        lane_select_next [LANES];
  logic [STORE_ROW_COUNT-1:0] row_select_next [SUBBANKS];

  always_comb begin
    for (int subbank = 0; subbank < SUBBANKS; subbank++) begin
      row_select_next[subbank] = '0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      logic [STORE_BITS-1:0] entry;
      logic                  here;

      entry = slot_entry[lane*STORE_BITS +: STORE_BITS];
      here = slot_lookup[lane] && slot_bank[lane*BANK_BITS +: BANK_BITS] == BANK_BITS'(BANK);
      for (int subbank = 0; subbank < SUBBANKS; subbank++) begin
        lane_select_next[lane][subbank] = here && entry[1:0] == 2'(subbank);
        if (lane_select_next[lane][subbank]) begin
          row_select_next[subbank] = row_select_next[subbank] | (STORE_ROW_COUNT'(1) << entry[STORE_BITS-1:2]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int set = 0; set < PREFETCH_SETS; set++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          lane_select[set][lane] <= '0;
        end
        for (int subbank = 0; subbank < SUBBANKS; subbank++) begin
          row_select[set][subbank] <= '0;
        end
      end
    end else begin
      for (int set = 0; set < PREFETCH_SETS; set++) begin
        if (prefetch_load[set]) begin
          lane_select[set] <= lane_select_next;
          row_select[set] <= row_select_next;
        end
      end
    end
  end

  // Full bits of both groups, for the head register's choice. Postings are read for the older
  // group only, named by the head set, since the head register loads no other.
  logic head_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_set <= 1'b0;
    end else if (head_load) begin
      head_set <= !head_set;
    end
  end

  // Read selects of the head set, registered. Each takes the value that the set's selects will
  // have after the edge, so the head set and its multiplexer stay out of the postings' path.
  logic [SUBBANKS-1:0]         head_lane_select [LANES];
  logic [STORE_ROW_COUNT-1:0]  head_row_select [SUBBANKS];
  logic [SUBBANKS-1:0]         same_lane_select [LANES];
  logic [STORE_ROW_COUNT-1:0]  same_row_select [SUBBANKS];
  logic [SUBBANKS-1:0]         other_lane_select [LANES];
  logic [STORE_ROW_COUNT-1:0]  other_row_select [SUBBANKS];

  always_comb begin
    same_lane_select = prefetch_load[head_set] ? lane_select_next : lane_select[head_set];
    same_row_select = prefetch_load[head_set] ? row_select_next : row_select[head_set];
    other_lane_select = prefetch_load[!head_set] ? lane_select_next : lane_select[!head_set];
    other_row_select = prefetch_load[!head_set] ? row_select_next : row_select[!head_set];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        head_lane_select[lane] <= '0;
      end
      for (int subbank = 0; subbank < SUBBANKS; subbank++) begin
        head_row_select[subbank] <= '0;
      end
    end else begin
      head_lane_select <= head_load ? other_lane_select : same_lane_select;
      head_row_select <= head_load ? other_row_select : same_row_select;
    end
  end

  logic [SUBBANKS-1:0]         subbank_full [PREFETCH_SETS];
  logic [RSP_POSTING_BITS-1:0] subbank_postings [SUBBANKS];

  always_comb begin
    for (int set = 0; set < PREFETCH_SETS; set++) begin
      for (int subbank = 0; subbank < SUBBANKS; subbank++) begin
        subbank_full[set][subbank] = 1'b0;
        for (int row = 0; row < STORE_ROW_COUNT; row++) begin
          if (row_select[set][subbank][row]) begin
            subbank_full[set][subbank] = subbank_full[set][subbank] | full[row*SUBBANKS + subbank];
          end
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        lane_full[set][lane] = (lane_select[set][lane] & subbank_full[set]) != '0;
      end
    end

    for (int subbank = 0; subbank < SUBBANKS; subbank++) begin
      subbank_postings[subbank] = '0;
      for (int row = 0; row < STORE_ROW_COUNT; row++) begin
        if (head_row_select[subbank][row]) begin
          subbank_postings[subbank] = subbank_postings[subbank] | entry_postings[row*SUBBANKS + subbank];
        end
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_postings[lane*RSP_POSTING_BITS +: RSP_POSTING_BITS] = '0;
      for (int subbank = 0; subbank < SUBBANKS; subbank++) begin
        if (head_lane_select[lane][subbank]) begin
          lane_postings[lane*RSP_POSTING_BITS +: RSP_POSTING_BITS] =
            lane_postings[lane*RSP_POSTING_BITS +: RSP_POSTING_BITS] | subbank_postings[subbank];
        end
      end
    end
  end

  // Release of the entries that the head register took at the last edge. The taken group's set is
  // refilled one edge after the take at the earliest, so its selects still name the entries here.
  logic [SUBBANKS-1:0] subbank_release;

  always_comb begin
    subbank_release = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      subbank_release = subbank_release | lane_select[taken_set][lane];
    end
    if (!taken) begin
      subbank_release = '0;
    end
    release_count = '0;
    for (int subbank = 0; subbank < SUBBANKS; subbank++) begin
      release_count = release_count + RELEASE_BITS'(subbank_release[subbank]);
      for (int row = 0; row < STORE_ROW_COUNT; row++) begin
        released[row*SUBBANKS + subbank] = subbank_release[subbank] && row_select[taken_set][subbank][row];
      end
    end
  end

  // Store checks
  for (genvar lane = 0; lane < LANES; lane++) begin : g_head_lane_check
    assert property (@(posedge clk) disable iff (!rst_n)
                     head_lane_select[lane] == lane_select[head_set][lane]);
  end
  for (genvar subbank = 0; subbank < SUBBANKS; subbank++) begin : g_head_row_check
    assert property (@(posedge clk) disable iff (!rst_n)
                     head_row_select[subbank] == row_select[head_set][subbank]);
  end
  assert property (@(posedge clk) disable iff (!rst_n)
                   (response_entry & full) == '0);
  assert property (@(posedge clk) disable iff (!rst_n)
                   (response_entry & released) == '0);
  assert property (@(posedge clk) disable iff (!rst_n)
                   $onehot0(response_entry));
  assert property (@(posedge clk) disable iff (!rst_n)
                   (released & ~full) == '0);
  for (genvar set = 0; set < PREFETCH_SETS; set++) begin : g_set_check
    for (genvar lane = 0; lane < LANES; lane++) begin : g_select_check
      assert property (@(posedge clk) disable iff (!rst_n)
                       $onehot0(lane_select[set][lane]));
    end
    for (genvar subbank = 0; subbank < SUBBANKS; subbank++) begin : g_row_check
      assert property (@(posedge clk) disable iff (!rst_n)
                       $onehot0(row_select[set][subbank]));
    end
  end

endmodule
