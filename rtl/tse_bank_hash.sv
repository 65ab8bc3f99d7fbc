// Left and right rows of the token hash, for the granted request or the carried token
module tse_bank_hash
  import tse_pkg::*;
(
  input  logic                select_carry,
  input  logic [KEY_BITS-1:0] grant_key,
  input  logic [LEN_BITS-1:0] grant_length,
  input  logic [KEY_BITS-1:0] carry_key,
  input  logic [LEN_BITS-1:0] carry_length,

  output logic [ROW_BITS-1:0] left_row,
  output logic [ROW_BITS-1:0] right_row
);

  logic [KEY_BITS-1:0] key;
  logic [LEN_BITS-1:0] length;

  assign key = select_carry ? carry_key : grant_key;
  assign length = select_carry ? carry_length : grant_length;

  // Bits 2:0 pick the bank and are used only at the top
  assign {right_row, left_row} = (2*ROW_BITS)'(token_hash(key, length) >> BANK_BITS);

endmodule
