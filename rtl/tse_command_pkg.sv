// Token search engine top level: the command class of a configuration beat
package tse_command_pkg;
  import tse_pkg::*;

  // Command class of a configuration beat, from its first four bytes. The input slice decodes it
  // as the beat enters, so that the configuration unit's beat_ready is a function of registers.
  // A query command is in class query only with its query number and phrase length in range.
  typedef struct packed {
    logic delimiters;
    logic query;
    logic needle;
    logic status;
    logic record_number;
    logic clear;
  } command_class_t;

  function automatic command_class_t command_class(input logic [31:0] header);
    command_class_t result;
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
