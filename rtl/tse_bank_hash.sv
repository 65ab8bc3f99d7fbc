// Left and right rows of one token
module tse_bank_hash
  import tse_pkg::*;
(
  input  logic [KEY_BITS-1:0] key,
  input  logic [LEN_BITS-1:0] length,

  output logic [ROW_BITS-1:0] left_row,
  output logic [ROW_BITS-1:0] right_row
);

  // Bits 2:0 pick the bank and are used only at the top
  assign {right_row, left_row} = (2*ROW_BITS)'(token_hash(key, length) >> BANK_BITS);

endmodule
