// Bank bits of the token hash for each lane of a token group
module tse_hash
  import tse_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // Groups from the tokenizer
  input  logic                       in_group_valid,
  output logic                       in_group_ready,
  input  logic [ENDS_BITS-1:0]       in_group_ends_before,
  input  logic [LANES-1:0]           in_token_valid,
  input  logic [LANES-1:0]           in_token_overlong,
  input  logic [LANES*KEY_BITS-1:0]  in_token_key,
  input  logic [LANES*LEN_BITS-1:0]  in_token_length,
  input  logic [LANES*ENDS_BITS-1:0] in_token_ends_after,

  // Groups with bank bits
  output logic                        group_valid,
  input  logic                        group_ready,
  output logic [ENDS_BITS-1:0]        group_ends_before,
  output logic [LANES-1:0]            token_valid,
  output logic [LANES-1:0]            token_overlong,
  output logic [LANES*KEY_BITS-1:0]   token_key,
  output logic [LANES*LEN_BITS-1:0]   token_length,
  output logic [LANES*ENDS_BITS-1:0]  token_ends_after,
  output logic [LANES*BANK_BITS-1:0]  token_bank,

  output logic                        busy
);

  localparam int CLASSES = 1 << BANK_BITS;

  logic                       load;
  logic                       data_clk;
  logic [LANES*BANK_BITS-1:0] bank;

  assign in_group_ready = !group_valid || group_ready;
  assign load = in_group_valid && in_group_ready;
  assign busy = group_valid;

  // The hash inputs fall into classes by the bank bits of their matrix rows. Each class is
  // reduced to one parity first, so the three bank bits share most of their XOR trees.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [KEY_BITS-1:0]  lane_key;
    logic [LEN_BITS-1:0]  lane_length;
    logic [CLASSES-1:0]   class_parity;
    logic [BANK_BITS-1:0] lane_bank;

    assign lane_key = in_token_key[lane*KEY_BITS +: KEY_BITS];
    assign lane_length = in_token_length[lane*LEN_BITS +: LEN_BITS];

    always_comb begin
      class_parity = '0;
      for (int i = 0; i < KEY_BITS; i++) begin
        class_parity[H3_MATRIX[i][BANK_BITS-1:0]] ^= lane_key[i];
      end
      for (int i = 0; i < LEN_BITS; i++) begin
        class_parity[H3_MATRIX[KEY_BITS+i][BANK_BITS-1:0]] ^= lane_length[i];
      end
      lane_bank = '0;
      for (int c = 1; c < CLASSES; c++) begin
        lane_bank = lane_bank ^ (BANK_BITS'(c) & {BANK_BITS{class_parity[c]}});
      end
    end

    assign bank[lane*BANK_BITS +: BANK_BITS] = lane_bank;
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      token_valid <= '0;
    end else if (in_group_ready) begin
      group_valid <= in_group_valid;
      if (in_group_valid) begin
        token_valid <= in_token_valid;
      end
    end
  end

  tse_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    group_ends_before <= in_group_ends_before;
    token_overlong <= in_token_overlong;
    token_key <= in_token_key;
    token_length <= in_token_length;
    token_ends_after <= in_token_ends_after;
    token_bank <= bank;
  end

endmodule
