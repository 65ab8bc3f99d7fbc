// Token search engine: shared sizes, encodings and the token hash
package tse_pkg;

  // Sizing
  localparam int LANES = 4;
  localparam int LANE_BITS = (LANES > 4) ? 3 : 2;
  localparam int BANKS = 8;
  localparam int BANK_BITS = 3;

  // Tokens
  localparam int KEY_BYTES = 16;
  localparam int KEY_BITS = 128;
  localparam int LEN_BITS = 5;
  localparam int ENDS_BITS = 5;

  // Queries and postings
  localparam int QUERIES = 32;
  localparam int QUERY_BITS = 5;
  localparam int PHRASE_MAX = 4;
  localparam int POSTING_BITS = QUERY_BITS + PHRASE_MAX;
  localparam int POSTINGS = 4;
  localparam int RSP_POSTING_BITS = POSTINGS * POSTING_BITS;

  // Request crossbar
  localparam int TAG_BITS = 5;
  localparam int REQ_BITS = KEY_BITS + LEN_BITS + TAG_BITS + 1 + POSTING_BITS;
  localparam int QUEUE_DEPTH = 8;
  localparam int WINDOW_GROUPS = 16;
  localparam int WINDOW_BITS = 4;

  // Dictionary
  localparam int ROWS = 256;
  localparam int ROW_BITS = 8;
  localparam int WAYS = 4;
  localparam int META_WAY_BITS = 32;
  localparam int RELOCATION_STEPS = 64;
  localparam int STASH_ENTRIES = 1;

  // Write outcomes on rsp_status
  localparam logic [2:0] STATUS_LOOKUP = 3'd0;
  localparam logic [2:0] STATUS_ADDED = 3'd1;
  localparam logic [2:0] STATUS_MERGED = 3'd2;
  localparam logic [2:0] STATUS_DUPLICATE = 3'd3;
  localparam logic [2:0] STATUS_POSTINGS_FULL = 3'd4;
  localparam logic [2:0] STATUS_DICTIONARY_FULL = 3'd5;
  localparam logic [2:0] STATUS_CLEARED = 3'd6;

  // Configuration opcodes (byte 0 of a tuser beat)
  localparam logic [7:0] OP_DELIMITERS = 8'h01;
  localparam logic [7:0] OP_QUERY = 8'h02;
  localparam logic [7:0] OP_NEEDLE = 8'h03;
  localparam logic [7:0] OP_STATUS = 8'h04;
  localparam logic [7:0] OP_RECORD_NUMBER = 8'h05;
  localparam logic [7:0] OP_CLEAR = 8'h06;

  // Status word kinds (m_axis_tdata[31:28] with m_axis_tuser high)
  localparam logic [3:0] KIND_REPLY = 4'h1;
  localparam logic [3:0] KIND_WRAP = 4'h2;

  // Scan chains, fixed after the first synthesis
  localparam int SCAN_CHAINS_BANK = 28;
  localparam int SCAN_CHAINS_TOP = 40;
  localparam int SCAN_PORTS_TOP = SCAN_CHAINS_TOP + BANKS * SCAN_CHAINS_BANK;

  // H3 token hash: row i is XORed into the hash when input bit i is set.
  // Input bits 0 to 127 are the key (bit 8*b+k is bit k of key byte b),
  // bits 128 to 132 the token length. Bits 2:0 of the hash pick the bank,
  // 10:3 the left row and 18:11 the right row. The rows were drawn once
  // from a seeded generator and are fixed.
  // begin H3 matrix
  localparam int HASH_INPUTS = KEY_BITS + LEN_BITS;
  localparam int HASH_BITS = 19;
  localparam logic [HASH_BITS-1:0] H3_MATRIX [HASH_INPUTS] = '{
    19'h3f381, 19'h757c3, 19'h18481, 19'h0ba68,
    19'h423d7, 19'h1b850, 19'h3d1c0, 19'h428e6,
    19'h45d48, 19'h1377f, 19'h524ab, 19'h312ed,
    19'h0c3ac, 19'h6c313, 19'h54d28, 19'h1518b,
    19'h2b8d0, 19'h69118, 19'h7ebe2, 19'h4d82d,
    19'h6303a, 19'h14df0, 19'h543e1, 19'h3d761,
    19'h1d8e3, 19'h59640, 19'h0bf19, 19'h6b987,
    19'h05d59, 19'h36f0d, 19'h66ae7, 19'h0cae5,
    19'h1d750, 19'h4eb5b, 19'h1672f, 19'h77744,
    19'h0f113, 19'h5dd79, 19'h7de80, 19'h68d7e,
    19'h140d7, 19'h53ff7, 19'h6099f, 19'h52ed8,
    19'h7bcdb, 19'h3cf39, 19'h6a8ce, 19'h6f863,
    19'h5fa0d, 19'h71fdd, 19'h28c3b, 19'h6ccc0,
    19'h6ef1e, 19'h224ab, 19'h5f24a, 19'h79ffc,
    19'h6cccf, 19'h721f3, 19'h0d7b9, 19'h096d0,
    19'h50b57, 19'h03d3b, 19'h486af, 19'h62586,
    19'h00815, 19'h048e1, 19'h01747, 19'h7c7c9,
    19'h40714, 19'h0e098, 19'h48a5e, 19'h0f556,
    19'h5dc17, 19'h0a4de, 19'h4771c, 19'h7db09,
    19'h4173d, 19'h3c3e1, 19'h366ff, 19'h7b1a8,
    19'h6feb8, 19'h598ec, 19'h1d300, 19'h30e86,
    19'h7a8cd, 19'h71eb5, 19'h19aa6, 19'h79677,
    19'h568b0, 19'h35d3e, 19'h48992, 19'h46b14,
    19'h05984, 19'h08c00, 19'h04301, 19'h152f3,
    19'h01ddc, 19'h063c2, 19'h7317b, 19'h750b4,
    19'h5859e, 19'h7695e, 19'h41a51, 19'h406f7,
    19'h76735, 19'h2678c, 19'h17f81, 19'h42d72,
    19'h3cc78, 19'h7e533, 19'h74869, 19'h61629,
    19'h7e532, 19'h52d75, 19'h4ca76, 19'h5e825,
    19'h5ce25, 19'h3b866, 19'h0d62c, 19'h5c4b0,
    19'h0b7d9, 19'h051db, 19'h76378, 19'h7a234,
    19'h72285, 19'h4054c, 19'h5ddb4, 19'h5c565,
    19'h02f57, 19'h3f2ee, 19'h00355, 19'h399e3,
    19'h3b104
  };
  // end H3 matrix

  // Length of a key word: its bytes before the first zero byte
  function automatic logic [LEN_BITS-1:0] key_length(input logic [KEY_BITS-1:0] key);
    key_length = LEN_BITS'(KEY_BYTES);
    for (int index = KEY_BYTES - 1; index >= 0; index--) begin
      if (key[8*index +: 8] == 8'h00) begin
        key_length = LEN_BITS'(index);
      end
    end
  endfunction

  function automatic logic [HASH_BITS-1:0] token_hash(input logic [KEY_BITS-1:0] key,
                                                      input logic [LEN_BITS-1:0] len);
    logic [HASH_BITS-1:0] hash;
    hash = '0;
    for (int i = 0; i < KEY_BITS; i++) begin
      hash = hash ^ (H3_MATRIX[i] & {HASH_BITS{key[i]}});
    end
    for (int i = 0; i < LEN_BITS; i++) begin
      hash = hash ^ (H3_MATRIX[KEY_BITS + i] & {HASH_BITS{len[i]}});
    end
    return hash;
  endfunction

endpackage
