// Row hash straight from token_hash(), the reference for the generated tse_bank_hash
module tse_bank_hash_reference
  import tse_pkg::*;
(
  input  logic [KEY_BITS-1:0] key,
  input  logic [LEN_BITS-1:0] length,

  output logic [ROW_BITS-1:0] left_row,
  output logic [ROW_BITS-1:0] right_row
);

  assign {right_row, left_row} = (2*ROW_BITS)'(token_hash(key, length) >> BANK_BITS);

endmodule
