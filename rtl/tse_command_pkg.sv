// Token search engine top level: the command class of a configuration beat
package tse_command_pkg;
  import tse_pkg::*;

  // Command class of a configuration beat, from its first four bytes. The input slice decodes it
  // as the beat enters, so that the configuration unit's beat_ready is a function of registers.
  // A query command is in class query only with its query number and phrase length in range.
  // The class also holds the query and needle operands that need logic: the query number decoded,
  // the phrase length less one, the enable bit, and whether a needle's length is in range. The
  // configuration unit takes them from here rather than from beat_data, since synthesis otherwise
  // shares their compares with the tokenizer's delimiter compares on the same bytes, and the query
  // settings lie 380 um east of the tokenizer.
  typedef struct packed {
    logic [QUERIES-1:0] query_select;
    logic [1:0]         query_last;
    logic               query_enable;
    logic               needle_length_valid;
    logic               delimiters;
    logic               query;
    logic               needle;
    logic               status;
    logic               record_number;
    logic               clear;
  } command_class_t;

  function automatic command_class_t command_class(input logic [31:0] header);
    command_class_t result;
    for (int query = 0; query < QUERIES; query++) begin
      result.query_select[query] = header[8 +: QUERY_BITS] == QUERY_BITS'(query);
    end
    result.query_last = 2'(header[23:16] - 8'd1);
    result.query_enable = header[24];
    result.needle_length_valid = header[31:24] >= 8'd1 && header[31:24] <= 8'(KEY_BYTES);
    result.delimiters = header[7:0] == OP_DELIMITERS;
    result.query = header[7:0] == OP_QUERY && header[15:8] < 8'(QUERIES)
                   && header[23:16] >= 8'd1 && header[23:16] <= 8'(PHRASE_MAX);
    result.needle = header[7:0] == OP_NEEDLE;
    result.status = header[7:0] == OP_STATUS;
    result.record_number = header[7:0] == OP_RECORD_NUMBER;
    result.clear = header[7:0] == OP_CLEAR;
    return result;
  endfunction

endpackage
