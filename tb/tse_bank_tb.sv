`timescale 1ns/1ps
// Dictionary-bank partition testbench, driving the lane links as the top does
module tse_bank_tb;

  import tse_pkg::*;

  // Command words of tests/cases/bank_*.hex (model/gen_bank_cases.py)
  localparam logic [3:0] OP_END = 4'h0;
  localparam logic [3:0] OP_REQUEST = 4'h1;
  localparam logic [3:0] OP_QUIET = 4'h2;
  localparam logic [3:0] OP_IDLE = 4'h3;
  localparam logic [3:0] OP_RESET = 4'h4;
  localparam logic [3:0] OP_PHASE = 4'h5;
  localparam logic [3:0] OP_HEADER = 4'hF;
  localparam logic [31:0] MAGIC = 32'h42414E4B;
  localparam int COMMANDS = 8192;

  // Phase checks
  localparam int PHASE_STREAM = 1;
  localparam int PHASE_ROTATION = 2;
  localparam int PHASE_BOUND = 4;

  // Timing rules. The bench stands for the top's lane request register (lookup cycle 0) and its
  // response register (cycle 6), so an uncontended lookup is sampled 6 edges after the edge that
  // drove req_valid. Its credit, one cycle after the grant, is sampled 3 edges before its response.
  localparam int BYPASS_LATENCY = 6;
  localparam int CREDIT_TO_RESPONSE = 3;
  localparam int EARLIEST_CREDIT = 3;
  localparam int LOOKUP_DRAIN = 5;
  localparam int SWEEP_ROWS = 256;
  localparam int RESET_CYCLES = 16;
  localparam int RESET_GRACE = 2;
  localparam int FIFO_DEPTH = 16;

  // Watchdog
  localparam int STALL_LIMIT = 20000;
  localparam int CYCLE_LIMIT = 1000000;
  localparam int DRAIN_CYCLES = 40;
  localparam int ERROR_LIMIT = 20;

  // Ready tracking
  localparam int READY_UP = 0;
  localparam int READY_RESET = 1;
  localparam int READY_SWEEP = 2;
  localparam int READY_CLEAR_WAIT = 3;

  // Ports
  logic                          clk;
  logic                          rst_n;
  logic [LANES-1:0]              req_valid;
  logic [LANES*KEY_BITS-1:0]     req_key;
  logic [LANES*LEN_BITS-1:0]     req_length;
  logic [LANES*TAG_BITS-1:0]     req_tag;
  logic [LANES-1:0]              req_write;
  logic [LANES*POSTING_BITS-1:0] req_posting;
  logic                          rsp_valid;
  logic [LANE_BITS-1:0]          rsp_lane;
  logic [TAG_BITS-1:0]           rsp_tag;
  logic                          rsp_hit;
  logic [RSP_POSTING_BITS-1:0]   rsp_postings;
  logic [2:0]                    rsp_status;
  logic                          rsp_parity_error;
  logic [LANES-1:0]              credit_return;
  logic                          bank_ready;
  logic                          scan_en;
  logic [SCAN_CHAINS_BANK-1:0]   scan_in;
  logic [SCAN_CHAINS_BANK-1:0]   scan_out;

  tse_bank dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .req_valid        (req_valid),
    .req_key          (req_key),
    .req_length       (req_length),
    .req_tag          (req_tag),
    .req_write        (req_write),
    .req_posting      (req_posting),
    .rsp_valid        (rsp_valid),
    .rsp_lane         (rsp_lane),
    .rsp_tag          (rsp_tag),
    .rsp_hit          (rsp_hit),
    .rsp_postings     (rsp_postings),
    .rsp_status       (rsp_status),
    .rsp_parity_error (rsp_parity_error),
    .credit_return    (credit_return),
    .bank_ready       (bank_ready),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Clock from +period_ns, split on whole picoseconds so the period is exact
  real period_ns;
  real high_ns;
  real low_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    clk = 1'b0;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // Test program
  string test_name;
  logic [255:0] program_words [COMMANDS];
  int command_count;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "bypass";
    for (int i = 0; i < COMMANDS; i++)
      program_words[i] = '0;
    $readmemh({"tests/cases/bank_", test_name, ".hex"}, program_words);
    if (program_words[0][255:252] != OP_HEADER || program_words[0][31:0] != MAGIC) begin
      $display("BENCH FAIL: tests/cases/bank_%s.hex is missing or has no header", test_name);
      $finish;
    end
    command_count = int'(program_words[0][63:32]);
    if (command_count < 1 || command_count >= COMMANDS || program_words[command_count][255:252] != OP_END) begin
      $display("BENCH FAIL: tests/cases/bank_%s.hex does not end where its header says", test_name);
      $finish;
    end
    $display("test %s: %0d commands", test_name, command_count);
  end

  // Fields of a command word
  function automatic logic [3:0] op_of(input logic [255:0] word);
    return word[255:252];
  endfunction

  function automatic int lane_of(input logic [255:0] word);
    return int'(word[251:250]);
  endfunction

  function automatic logic is_write(input logic [255:0] word);
    return word[249];
  endfunction

  function automatic logic is_chained(input logic [255:0] word);
    return word[248];
  endfunction

  function automatic logic checks_latency(input logic [255:0] word);
    return word[247];
  endfunction

  function automatic logic has_window(input logic [255:0] word);
    return word[246];
  endfunction

  function automatic int epoch_of(input logic [255:0] word);
    return int'(word[245:234]);
  endfunction

  function automatic logic [KEY_BITS-1:0] key_of(input logic [255:0] word);
    return word[233:106];
  endfunction

  function automatic logic [LEN_BITS-1:0] length_of(input logic [255:0] word);
    return word[105:101];
  endfunction

  function automatic logic [POSTING_BITS-1:0] posting_of(input logic [255:0] word);
    return word[100:92];
  endfunction

  function automatic logic [40:0] expect_of(input logic [255:0] word, input int which);
    return (which == 0) ? word[91:51] : word[50:10];
  endfunction

  function automatic logic is_clear(input logic [255:0] word);
    return word[249] && word[100:97] == '0;
  endfunction

  function automatic longint write_time_of(input logic [255:0] word);
    return longint'(word[9:0]);
  endfunction

  // Bench state
  longint edge_count;
  int errors;
  int pc;
  int idle_count;
  logic finished;
  int drain_count;
  longint last_progress;

  int credits [LANES];
  logic [LANES-1:0] credit_pipe;
  int tag_count [LANES];

  // Outstanding requests, one FIFO a lane in send order
  int fifo_command [LANES][FIFO_DEPTH];
  longint fifo_sent [LANES][FIFO_DEPTH];
  longint fifo_credit [LANES][FIFO_DEPTH];
  logic [TAG_BITS-1:0] fifo_tag [LANES][FIFO_DEPTH];
  int fifo_phase [LANES][FIFO_DEPTH];
  int fifo_ahead [LANES][FIFO_DEPTH];
  int fifo_head [LANES];
  int fifo_count [LANES];
  int fifo_credited [LANES];
  int outstanding;

  // Round robin: the lane after the last grant has the turn
  int turn;
  logic ready_before;
  int turns_checked;

  // Write serialization
  int writes_answered;
  logic write_running;
  longint last_lookup_credit;
  longint last_write_response;

  // Reset and bank_ready
  int ready_state;
  int reset_left;
  int reset_age;
  int ready_low;
  longint release_edge;

  // Phase checks
  int phase_checks;
  int phase_lanes;
  longint phase_last_response;
  int phase_history [LANES];
  int phase_responses;

  // Figures
  int sent_requests;
  int lookups_answered;
  int writes_seen;
  int latency_min;
  int latency_max;
  int write_latency_max;
  int writes_timed;
  int resets_done;
  int clears_done;
  int bypass_checked;
  int deepest_queue;
  longint write_after_lookup_min;
  longint lookup_after_write_min;

  task automatic fail(input string message);
    errors++;
    $display("ERROR edge %0d: %s", edge_count, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $finish;
    end
  endtask

  function automatic string result_text(input logic hit, input logic [35:0] postings, input logic [2:0] status,
                                        input logic parity);
    return $sformatf("hit %0d postings %09h status %0d parity %0d", hit, postings, status, parity);
  endfunction

  // Start of a reset: every request in flight is dropped, as the top drops them
  task automatic start_reset(input int cycles);
    reset_left = cycles;
    reset_age = 0;
    ready_state = READY_RESET;
    ready_low = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      credits[lane] = QUEUE_DEPTH;
      fifo_head[lane] = 0;
      fifo_count[lane] = 0;
      fifo_credited[lane] = 0;
    end
    credit_pipe = '0;
    outstanding = 0;
    writes_answered = 0;
    write_running = 1'b0;
    last_lookup_credit = -100;
    last_write_response = -100;
    turn = 0;
    phase_checks = 0;
    resets_done++;
  endtask

  initial begin
    edge_count = 0;
    errors = 0;
    pc = 1;
    idle_count = 0;
    finished = 1'b0;
    drain_count = 0;
    last_progress = 0;
    sent_requests = 0;
    lookups_answered = 0;
    writes_seen = 0;
    latency_min = 1 << 30;
    latency_max = 0;
    write_latency_max = 0;
    writes_timed = 0;
    resets_done = 0;
    clears_done = 0;
    bypass_checked = 0;
    deepest_queue = 0;
    write_after_lookup_min = 1 << 30;
    lookup_after_write_min = 1 << 30;
    phase_checks = 0;
    turns_checked = 0;
    ready_before = 1'b0;
    for (int lane = 0; lane < LANES; lane++)
      tag_count[lane] = 0;
    start_reset(RESET_CYCLES);
    resets_done = 0;
    rst_n = 1'b0;
    req_valid = '0;
    req_key = '0;
    req_length = '0;
    req_tag = '0;
    req_write = '0;
    req_posting = '0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  // Credits: one return a cycle at most, each after its request could have been granted.
  // A credit sampled now answers a grant two cycles back, so the arbiter's choice is rebuilt
  // for that cycle: the requests it saw, whether a write ran, and bank_ready then.
  task automatic take_credits(output logic [LANES-1:0] returned);
    int slot;
    int command;
    logic [LANES-1:0] requesting;
    logic [LANES-1:0] writing;
    logic may_grant;
    int pick;
    returned = '0;
    if ($countones(credit_return) > 1)
      fail($sformatf("credit_return %b: more than one grant in a cycle", credit_return));

    // round robin over the lanes with a request, where a write that waits for the pipeline keeps the turn
    requesting = '0;
    writing = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (fifo_credited[lane] < fifo_count[lane]) begin
        slot = (fifo_head[lane] + fifo_credited[lane]) % FIFO_DEPTH;
        if (edge_count - fifo_sent[lane][slot] >= EARLIEST_CREDIT) begin
          requesting[lane] = 1'b1;
          writing[lane] = is_write(program_words[fifo_command[lane][slot]]);
        end
      end
    end
    pick = -1;
    for (int step = LANES - 1; step >= 0; step--)
      if (requesting[(turn + step) % LANES])
        pick = (turn + step) % LANES;
    may_grant = ready_before && !write_running && edge_count - last_write_response > 1;
    if (credit_return != '0) begin
      turns_checked++;
      if (pick < 0 || !credit_return[pick])
        fail($sformatf("credit_return %b: lane %0d has the turn among requests %b", credit_return, pick, requesting));
      for (int lane = 0; lane < LANES; lane++)
        if (credit_return[lane])
          turn = (lane + 1) % LANES;
    end else if (pick >= 0 && may_grant) begin
      if (!writing[pick])
        fail($sformatf("no grant with requests %b waiting and lane %0d's lookup at the turn", requesting, pick));
      turn = pick;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (!credit_return[lane])
        continue;
      returned[lane] = 1'b1;
      if (fifo_credited[lane] >= fifo_count[lane]) begin
        fail($sformatf("credit returned on lane %0d with no request waiting for one", lane));
        continue;
      end
      slot = (fifo_head[lane] + fifo_credited[lane]) % FIFO_DEPTH;
      command = fifo_command[lane][slot];
      if (edge_count - fifo_sent[lane][slot] < EARLIEST_CREDIT)
        fail($sformatf("credit on lane %0d %0d cycles after its request was sent", lane,
                       edge_count - fifo_sent[lane][slot]));
      if (write_running)
        fail($sformatf("lane %0d granted while a write runs", lane));
      if (is_write(program_words[command])) begin
        if (edge_count - last_lookup_credit < LOOKUP_DRAIN)
          fail($sformatf("write on lane %0d granted %0d cycles after a lookup", lane,
                         edge_count - last_lookup_credit));
        if (edge_count - last_lookup_credit < write_after_lookup_min)
          write_after_lookup_min = edge_count - last_lookup_credit;
        write_running = 1'b1;
      end else begin
        last_lookup_credit = edge_count;
      end
      fifo_credit[lane][slot] = edge_count;
      fifo_credited[lane]++;
    end
  endtask

  // Responses: per lane in request order, results from the model at the bank's write count
  task automatic take_response();
    int lane;
    int slot;
    int command;
    logic [255:0] word;
    int latency;
    int which;
    logic [40:0] expected;
    if (rsp_valid !== 1'b1)
      return;
    if ($isunknown(rsp_lane) || $isunknown(rsp_tag)) begin
      fail($sformatf("response with lane %b tag %b", rsp_lane, rsp_tag));
      return;
    end
    lane = int'(rsp_lane);
    if (lane >= LANES || fifo_count[lane] == 0) begin
      fail($sformatf("response on lane %0d tag %0d with no request outstanding", lane, rsp_tag));
      return;
    end
    slot = fifo_head[lane];
    command = fifo_command[lane][slot];
    word = program_words[command];
    latency = int'(edge_count - fifo_sent[lane][slot]);
    last_progress = edge_count;

    if (fifo_credited[lane] == 0)
      fail($sformatf("response on lane %0d before its credit was returned", lane));
    else if (!is_write(word) && edge_count - fifo_credit[lane][slot] != CREDIT_TO_RESPONSE)
      fail($sformatf("lookup on lane %0d answered %0d cycles after its credit, not %0d", lane,
                     edge_count - fifo_credit[lane][slot], CREDIT_TO_RESPONSE));
    else if (is_write(word) && write_time_of(word) != 0) begin
      writes_timed++;
      if (edge_count - fifo_credit[lane][slot] != write_time_of(word))
        fail($sformatf("write command %0d on lane %0d answered %0d cycles after its credit, not %0d", command,
                       lane, edge_count - fifo_credit[lane][slot], write_time_of(word)));
    end
    if (rsp_tag !== fifo_tag[lane][slot])
      fail($sformatf("lane %0d: tag %0d, expected %0d (command %0d)", lane, rsp_tag, fifo_tag[lane][slot], command));

    // epoch: the number of writes answered so far
    which = writes_answered - epoch_of(word);
    if (which != 0 && !(has_window(word) && which == 1)) begin
      fail($sformatf("command %0d on lane %0d answered after %0d writes, expected %0d%s", command, lane,
                     writes_answered, epoch_of(word), has_window(word) ? " or one more" : ""));
      which = 0;
    end
    expected = expect_of(word, which);

    if (is_write(word)) begin
      writes_seen++;
      if (latency > write_latency_max)
        write_latency_max = latency;
      if (rsp_status !== expected[3:1] || rsp_parity_error !== 1'b0)
        fail($sformatf("write command %0d on lane %0d: status %0d parity %0d, expected status %0d", command, lane,
                       rsp_status, rsp_parity_error, expected[3:1]));
      if (!write_running)
        fail("write answered without having been granted");
      write_running = 1'b0;
      writes_answered++;
      last_write_response = edge_count;
      if (is_clear(word)) begin
        clears_done++;
        if (ready_state == READY_CLEAR_WAIT)
          fail("clear answered without bank_ready falling");
        if (latency < SWEEP_ROWS)
          fail($sformatf("clear answered %0d cycles after the request, before a sweep of %0d rows", latency,
                         SWEEP_ROWS));
      end
    end else begin
      lookups_answered++;
      if (latency < latency_min)
        latency_min = latency;
      if (latency > latency_max)
        latency_max = latency;
      if ({rsp_hit, rsp_postings, rsp_status, rsp_parity_error} !== expected)
        fail($sformatf("lookup command %0d on lane %0d: %s, expected %s", command, lane,
                       result_text(rsp_hit, rsp_postings, rsp_status, rsp_parity_error),
                       result_text(expected[40], expected[39:4], expected[3:1], expected[0])));
      if (edge_count - last_write_response < LOOKUP_DRAIN)
        fail($sformatf("lookup on lane %0d answered %0d cycles after a write's response", lane,
                       edge_count - last_write_response));
      if (edge_count - last_write_response < lookup_after_write_min)
        lookup_after_write_min = edge_count - last_write_response;
    end

    if (checks_latency(word)) begin
      bypass_checked++;
      if (latency != BYPASS_LATENCY)
        fail($sformatf("command %0d on lane %0d into an idle bank: response %0d edges after the request, not %0d",
                       command, lane, latency, BYPASS_LATENCY));
    end

    // phase checks
    if (fifo_phase[lane][slot] != 0) begin
      if ((fifo_phase[lane][slot] & PHASE_STREAM) != 0 && phase_responses > 0 && edge_count - phase_last_response != 1)
        fail($sformatf("gap of %0d cycles between responses with requests waiting", edge_count - phase_last_response));
      if ((fifo_phase[lane][slot] & PHASE_ROTATION) != 0) begin
        for (int back = 1; back < phase_lanes && back <= phase_responses; back++)
          if (phase_history[(phase_responses - back) % LANES] == lane)
            fail($sformatf("lane %0d granted twice within %0d grants while %0d lanes wait", lane, phase_lanes,
                           phase_lanes));
      end
      if ((fifo_phase[lane][slot] & PHASE_BOUND) != 0
          && latency > BYPASS_LATENCY - 1 + LANES * (fifo_ahead[lane][slot] + 1))
        fail($sformatf("lane %0d waited %0d cycles behind %0d requests of its own", lane, latency,
                       fifo_ahead[lane][slot]));
      phase_history[phase_responses % LANES] = lane;
      phase_responses++;
      phase_last_response = edge_count;
    end

    fifo_head[lane] = (slot + 1) % FIFO_DEPTH;
    fifo_count[lane]--;
    if (fifo_credited[lane] > 0)
      fifo_credited[lane]--;
    outstanding--;
  endtask

  // bank_ready: low through reset and every sweep, and never otherwise
  task automatic watch_ready();
    case (ready_state)
      READY_UP: begin
        if (!bank_ready)
          fail("bank_ready fell with no reset or clear");
      end
      READY_RESET: begin
        if (reset_age > RESET_GRACE && bank_ready !== 1'b0)
          fail($sformatf("bank_ready %b during reset", bank_ready));
      end
      READY_SWEEP: begin
        if (!bank_ready) begin
          ready_low++;
        end else begin
          if (ready_low < SWEEP_ROWS)
            fail($sformatf("bank_ready rose %0d cycles into a sweep of %0d rows", ready_low, SWEEP_ROWS));
          ready_state = READY_UP;
        end
      end
      READY_CLEAR_WAIT: begin
        if (!bank_ready) begin
          ready_low = 1;
          ready_state = READY_SWEEP;
        end
      end
      default: fail("bad ready state");
    endcase
  endtask

  // Issue: commands in order, one group of requests a cycle
  task automatic run_program(output logic [LANES-1:0] valid, output logic [LANES*KEY_BITS-1:0] key,
                             output logic [LANES*LEN_BITS-1:0] length, output logic [LANES*TAG_BITS-1:0] tag,
                             output logic [LANES-1:0] write, output logic [LANES*POSTING_BITS-1:0] posting,
                             output logic start_low);
    logic [255:0] word;
    int size;
    logic ready;
    int lane;
    int slot;
    valid = '0;
    key = req_key;
    length = req_length;
    tag = req_tag;
    write = req_write;
    posting = req_posting;
    start_low = 1'b0;
    while (!finished) begin
      word = program_words[pc];
      case (op_of(word))
        OP_END: begin
          finished = 1'b1;
        end
        OP_QUIET: begin
          if (outstanding != 0)
            return;
          for (int i = 0; i < LANES; i++)
            if (credits[i] + int'(credit_pipe[i]) != QUEUE_DEPTH)
              fail($sformatf("lane %0d holds %0d credits with nothing outstanding", i, credits[i] + int'(credit_pipe[i])));
          pc++;
        end
        OP_IDLE: begin
          if (idle_count < int'(word[31:0])) begin
            idle_count++;
            return;
          end
          idle_count = 0;
          pc++;
        end
        OP_RESET: begin
          start_reset(int'(word[31:0]));
          start_low = 1'b1;
          pc++;
          last_progress = edge_count;
          return;
        end
        OP_PHASE: begin
          phase_checks = int'(word[7:0]);
          phase_lanes = int'(word[15:8]);
          phase_responses = 0;
          phase_last_response = -1;
          pc++;
        end
        OP_REQUEST: begin
          // the whole group needs bank_ready and a credit on each of its lanes
          size = 1;
          while (is_chained(program_words[pc + size - 1]))
            size++;
          ready = (ready_state == READY_UP || ready_state == READY_CLEAR_WAIT) && bank_ready;
          for (int i = 0; i < size; i++)
            if (credits[lane_of(program_words[pc + i])] == 0)
              ready = 1'b0;
          if (!ready)
            return;
          for (int i = 0; i < size; i++) begin
            word = program_words[pc + i];
            lane = lane_of(word);
            if (valid[lane])
              fail($sformatf("command %0d: two requests on lane %0d in one group", pc + i, lane));
            if (fifo_count[lane] - fifo_credited[lane] >= QUEUE_DEPTH || fifo_count[lane] >= FIFO_DEPTH)
              fail($sformatf("lane %0d would have more than %0d requests waiting for a grant", lane, QUEUE_DEPTH));
            valid[lane] = 1'b1;
            key[lane*KEY_BITS +: KEY_BITS] = key_of(word);
            length[lane*LEN_BITS +: LEN_BITS] = length_of(word);
            write[lane] = is_write(word);
            posting[lane*POSTING_BITS +: POSTING_BITS] = posting_of(word);
            if (is_write(word)) begin
              tag[lane*TAG_BITS +: TAG_BITS] = 5'b10000;
            end else begin
              tag[lane*TAG_BITS +: TAG_BITS] = 5'(tag_count[lane] % 16);
              tag_count[lane]++;
            end
            if (is_clear(word))
              ready_state = READY_CLEAR_WAIT;
            slot = (fifo_head[lane] + fifo_count[lane]) % FIFO_DEPTH;
            fifo_command[lane][slot] = pc + i;
            fifo_sent[lane][slot] = edge_count;
            fifo_credit[lane][slot] = -1;
            fifo_tag[lane][slot] = tag[lane*TAG_BITS +: TAG_BITS];
            fifo_phase[lane][slot] = phase_checks;
            fifo_ahead[lane][slot] = fifo_count[lane];
            fifo_count[lane]++;
            if (fifo_count[lane] - fifo_credited[lane] > deepest_queue)
              deepest_queue = fifo_count[lane] - fifo_credited[lane];
            outstanding++;
            sent_requests++;
            credits[lane]--;
          end
          pc += size;
          last_progress = edge_count;
          return;
        end
        default: begin
          fail($sformatf("command %0d: unknown opcode %0h", pc, op_of(word)));
          pc++;
        end
      endcase
    end
  endtask

  // One clock edge of the top: sample, check, update credits, drive
  logic [LANES-1:0] returned;
  logic [LANES-1:0] next_valid;
  logic [LANES*KEY_BITS-1:0] next_key;
  logic [LANES*LEN_BITS-1:0] next_length;
  logic [LANES*TAG_BITS-1:0] next_tag;
  logic [LANES-1:0] next_write;
  logic [LANES*POSTING_BITS-1:0] next_posting;
  logic start_low;
  logic next_rst_n;

  always @(posedge clk) begin
    edge_count++;
    next_rst_n = rst_n;
    returned = '0;

    // watchdog
    if (edge_count > CYCLE_LIMIT) begin
      $display("BENCH FAIL: watchdog, %0d cycles in test %s", edge_count, test_name);
      $finish;
    end
    if (edge_count - last_progress > STALL_LIMIT) begin
      $display("BENCH FAIL: watchdog, no progress for %0d cycles at command %0d with %0d requests outstanding",
               STALL_LIMIT, pc, outstanding);
      $finish;
    end

    // reset in progress
    if (ready_state == READY_RESET) begin
      reset_age++;
      if (reset_age > RESET_GRACE && (rsp_valid !== 1'b0 || credit_return !== '0))
        fail($sformatf("rsp_valid %b credit_return %b during reset", rsp_valid, credit_return));
      watch_ready();
      if (reset_left > 0)
        reset_left--;
      if (reset_left == 0) begin
        next_rst_n = 1'b1;
        ready_state = READY_SWEEP;
        ready_low = 0;
        release_edge = edge_count;
        last_progress = edge_count;
      end
    end else begin
      if ($isunknown(rsp_valid) || $isunknown(credit_return) || $isunknown(bank_ready))
        fail($sformatf("rsp_valid %b credit_return %b bank_ready %b", rsp_valid, credit_return, bank_ready));
      take_credits(returned);
      take_response();
      watch_ready();
    end

    // issue with the credits held before this edge, then count returns
    next_valid = '0;
    next_key = req_key;
    next_length = req_length;
    next_tag = req_tag;
    next_write = req_write;
    next_posting = req_posting;
    start_low = 1'b0;
    if (ready_state != READY_RESET && rst_n) begin
      run_program(next_valid, next_key, next_length, next_tag, next_write, next_posting, start_low);
      if (start_low) begin
        next_rst_n = 1'b0;
        returned = '0;
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      credits[lane] += int'(credit_pipe[lane]);
      if (credits[lane] > QUEUE_DEPTH)
        fail($sformatf("lane %0d: %0d credits, more than were spent", lane, credits[lane]));
    end
    credit_pipe = returned;
    ready_before = bank_ready;

    // end of the program: drain, then look for stray responses
    if (finished && outstanding == 0 && ready_state == READY_UP) begin
      drain_count++;
      if (drain_count == DRAIN_CYCLES) begin
        for (int lane = 0; lane < LANES; lane++)
          if (credits[lane] != QUEUE_DEPTH)
            fail($sformatf("lane %0d ends with %0d credits", lane, credits[lane]));
        $display("test %s: %0d cycles, %0d requests, %0d lookups, %0d writes (%0d clears), %0d resets",
                 test_name, edge_count, sent_requests, lookups_answered, writes_seen, clears_done, resets_done);
        $display("lookup latency %0d to %0d edges from request to sampled response, %0d checked at %0d; longest write %0d",
                 latency_min, latency_max, bypass_checked, BYPASS_LATENCY, write_latency_max);
        $display("deepest queue %0d; closest grants: write %0d after a lookup, lookup answered %0d after a write",
                 deepest_queue, write_after_lookup_min, lookup_after_write_min);
        $display("%0d grants checked against the round robin, %0d write times checked", turns_checked,
                 writes_timed);
        if (errors == 0 && pc == command_count)
          $display("BENCH PASS");
        else
          $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
        $finish;
      end
    end

    rst_n <= next_rst_n;
    req_valid <= next_valid;
    req_key <= next_key;
    req_length <= next_length;
    req_tag <= next_tag;
    req_write <= next_write;
    req_posting <= next_posting;
  end

endmodule
