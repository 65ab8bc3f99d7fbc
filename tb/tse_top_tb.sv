`timescale 1ns/1ps
// Self-checking top-level testbench of the token search engine
module tse_top_tb;

  import tse_pkg::*;

  // Vector line kinds (bits 159:152 of a line)
  localparam logic [7:0] LINE_END = 8'h00;
  localparam logic [7:0] LINE_BEAT = 8'h01;
  localparam logic [7:0] LINE_EXPECT = 8'h02;
  localparam logic [7:0] LINE_IDLE = 8'h03;
  localparam logic [7:0] LINE_SYNC = 8'h04;
  localparam logic [7:0] LINE_RESET = 8'h05;
  localparam logic [7:0] LINE_MODE = 8'h06;
  localparam logic [7:0] LINE_HOLD = 8'h07;
  localparam logic [7:0] LINE_MARK = 8'h08;
  localparam logic [7:0] LINE_NEEDLE = 8'h09;
  localparam logic [7:0] LINE_HEADER = 8'h0F;

  // Marks
  localparam logic [7:0] MARK_WORKLOAD_START = 8'd1;
  localparam logic [7:0] MARK_WORKLOAD_END = 8'd2;
  localparam logic [7:0] MARK_RATE_START = 8'd3;
  localparam logic [7:0] MARK_RATE_END = 8'd4;
  localparam logic [7:0] MARK_MODEL_END = 8'd5;
  localparam logic [7:0] MARK_STALL_START = 8'd6;
  localparam logic [7:0] MARK_STALL_END = 8'd7;

  localparam logic [31:0] VECTOR_MAGIC = 32'h54534531;
  localparam int PROGRAM_LINES = 131072;
  localparam int EXPECTED_WORDS = 49152;
  localparam int RESET_CYCLES = 16;
  localparam int SWEEP_ROWS = 256;
  localparam int FRONT_DEPTH = 5;
  localparam int BACK_DEPTH = 5;
  localparam int LOOKUP_LATENCY = 7;
  localparam int STALL_CYCLES = 20000;
  localparam longint WATCHDOG_CYCLES = 4000000;
  localparam int DRAIN_CYCLES = 200;
  localparam int REFUSE_CYCLES = 50;

  // Ports
  logic                      clk;
  logic                      rst_n;
  logic [127:0]              s_axis_tdata;
  logic [15:0]               s_axis_tkeep;
  logic                      s_axis_tlast;
  logic                      s_axis_tuser;
  logic                      s_axis_tvalid;
  logic                      s_axis_tready;
  logic [63:0]               m_axis_tdata;
  logic                      m_axis_tuser;
  logic                      m_axis_tlast;
  logic                      m_axis_tvalid;
  logic                      m_axis_tready;
  logic                      scan_en;
  logic [SCAN_PORTS_TOP-1:0] scan_in;
  logic [SCAN_PORTS_TOP-1:0] scan_out;

  tse_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Clock from +period_ns
  real period_ns;
  real high_ns;
  real low_ns;

  initial begin
    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $itor($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    low_ns = period_ns - high_ns;
    clk = 1'b0;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // Vectors and expected words
  logic [159:0] program_lines [PROGRAM_LINES];
  logic [63:0]  expected_data [EXPECTED_WORDS];
  logic [7:0]   expected_flags [EXPECTED_WORDS];
  int           expected_total;
  string        test_name;
  string        vector_file;
  int           line_index;

  // Shared between the driver and the monitor
  longint       cycle;
  int           received;
  int           expected_issued;
  int           s_valid_percent;
  int           m_ready_percent;
  longint       hold_until;
  logic         s_probe;
  logic         s_taken;
  longint       beats_sent;

  // Reset window
  logic         reset_acted;
  logic         quiet;
  logic         released;
  longint       release_cycle;
  longint       ready_delay_min;
  longint       ready_delay_max;

  // Throughput windows
  logic         measuring;
  longint       measure_beats;
  longint       measure_skip;
  longint       measure_start;
  longint       measure_first;
  longint       measure_last;
  realtime      measure_first_time;
  realtime      measure_last_time;
  logic         workload_done;
  longint       workload_beats;
  longint       workload_cycles;
  realtime      workload_start_time;
  realtime      workload_end_time;
  longint       model_beats;
  longint       model_cycles;

  // Input stall windows
  logic         stall_watch;
  longint       stall_run;
  longint       stall_longest;

  // Latency probes
  longint       probe_cycle;
  logic         probe_armed;
  int           latency_count;
  int           latency_min;
  int           latency_max;

  // Previous edge
  logic         previous_rst_n;
  logic         previous_m_valid;
  logic         previous_m_ready;
  logic [65:0]  previous_m_word;
  logic         previous_s_valid;
  logic         previous_s_ready;
  logic [145:0] previous_s_beat;

  // Optional beats ahead of a reset
  logic         refused;

  logic         bench_failed;
  logic         verbose;

  // Simulation ends at the next time step, so later steps of the caller must not print a verdict.
  task automatic fail(input string message);
    bench_failed = 1'b1;
    $display("BENCH FAIL %s (test %s, cycle %0d, vector line %0d)", message, test_name, cycle, line_index);
    $finish;
  endtask

  // Monitor, sampling at the rising edge
  always @(posedge clk) begin
    logic m_transfer;
    logic s_transfer;
    int   latency;

    cycle = cycle + 1;
    if (cycle > WATCHDOG_CYCLES)
      fail("watchdog: run too long");

    // Reset and clear sweep: no transfer on either port
    if (quiet) begin
      if (m_axis_tvalid !== 1'b0)
        fail("m_axis_tvalid not low during reset or the clear sweep");
      if (s_axis_tready === 1'b1) begin
        if (!released)
          fail("s_axis_tready high during reset");
        if (cycle - release_cycle < SWEEP_ROWS)
          fail($sformatf("s_axis_tready high %0d cycles after reset, before a clear sweep could end",
                         cycle - release_cycle));
        if (cycle - release_cycle < ready_delay_min)
          ready_delay_min = cycle - release_cycle;
        if (cycle - release_cycle > ready_delay_max)
          ready_delay_max = cycle - release_cycle;
        quiet = 1'b0;
      end else if (s_axis_tready !== 1'b0) begin
        fail("s_axis_tready unknown during reset");
      end
    end
    if (!rst_n) begin
      quiet = 1'b1;
      released = 1'b0;
    end else if (quiet && !released) begin
      released = 1'b1;
      release_cycle = cycle;
    end

    // Output handshake
    if (!quiet && previous_rst_n) begin
      if ($isunknown(m_axis_tvalid))
        fail("m_axis_tvalid unknown");
      if ($isunknown(s_axis_tready))
        fail("s_axis_tready unknown");
    end
    if (previous_rst_n && rst_n && previous_m_valid && !previous_m_ready) begin
      if (m_axis_tvalid !== 1'b1)
        fail("m_axis_tvalid fell before the word was taken");
      if ({m_axis_tuser, m_axis_tlast, m_axis_tdata} !== previous_m_word)
        fail("m_axis word changed before it was taken");
    end
    m_transfer = reset_acted && (m_axis_tvalid === 1'b1) && m_axis_tready;
    if (m_transfer) begin
      // Icarus 13 calls every known concatenation wider than 64 bits unknown, so the word is split
      if ($isunknown({m_axis_tuser, m_axis_tlast}) || $isunknown(m_axis_tdata))
        fail("m_axis word holds unknown bits");
      if (received >= expected_total)
        fail($sformatf("unexpected m_axis word tuser %0d tdata %016h", m_axis_tuser, m_axis_tdata));
      if (m_axis_tuser !== expected_flags[received][0] || m_axis_tlast !== expected_flags[received][1] ||
          m_axis_tdata !== expected_data[received])
        fail($sformatf("m_axis word %0d: got tuser %0d tlast %0d tdata %016h, expected tuser %0d tlast %0d tdata %016h",
                       received, m_axis_tuser, m_axis_tlast, m_axis_tdata,
                       expected_flags[received][0], expected_flags[received][1], expected_data[received]));
      if (expected_flags[received][2]) begin
        if (!probe_armed)
          fail("latency probe word without a probe beat");
        latency = int'(cycle - probe_cycle) - FRONT_DEPTH - BACK_DEPTH;
        $display("latency probe %0d: %0d edges end to end, lookup latency %0d cycles",
                 latency_count, int'(cycle - probe_cycle), latency);
        if (latency < latency_min)
          latency_min = latency;
        if (latency > latency_max)
          latency_max = latency;
        latency_count = latency_count + 1;
        probe_armed = 1'b0;
      end
      if (verbose)
        $display("cycle %0d: m_axis word %0d tuser %0d tdata %016h", cycle, received, m_axis_tuser, m_axis_tdata);
      received = received + 1;
    end

    // Input handshake, and the bench's own protocol
    if (previous_rst_n && rst_n && previous_s_valid && !previous_s_ready) begin
      if (!s_axis_tvalid || {s_axis_tuser, s_axis_tlast, s_axis_tkeep, s_axis_tdata} !== previous_s_beat)
        fail("bench changed an s_axis beat before it was taken");
    end
    s_transfer = s_axis_tvalid && (s_axis_tready === 1'b1);
    s_taken = s_transfer;
    if (stall_watch) begin
      if (rst_n && s_axis_tvalid && !s_axis_tuser && !s_transfer)
        stall_run = stall_run + 1;
      else
        stall_run = 0;
      if (stall_run > stall_longest)
        stall_longest = stall_run;
    end
    if (s_transfer) begin
      if (verbose)
        $display("cycle %0d: s_axis beat tuser %0d tlast %0d tkeep %04h tdata %032h", cycle, s_axis_tuser,
                 s_axis_tlast, s_axis_tkeep, s_axis_tdata);
      beats_sent = beats_sent + 1;
      if (s_probe) begin
        probe_cycle = cycle;
        probe_armed = 1'b1;
      end
      if (measuring && !s_axis_tuser && measure_skip > 0) begin
        if (measure_start < 0)
          measure_start = cycle;
        measure_skip = measure_skip - 1;
      end else if (measuring && !s_axis_tuser) begin
        if (measure_start < 0)
          measure_start = cycle;
        if (measure_beats == 0) begin
          measure_first = cycle;
          measure_first_time = $realtime;
        end
        measure_last = cycle;
        measure_last_time = $realtime;
        measure_beats = measure_beats + 1;
      end
    end

    if (!rst_n)
      reset_acted = 1'b1;
    previous_rst_n = rst_n;
    previous_m_valid = m_axis_tvalid;
    previous_m_ready = m_axis_tready;
    previous_m_word = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
    previous_s_valid = s_axis_tvalid;
    previous_s_ready = s_axis_tready;
    previous_s_beat = {s_axis_tuser, s_axis_tlast, s_axis_tkeep, s_axis_tdata};
  end

  // Output back-pressure
  always @(negedge clk) begin
    if (cycle < hold_until)
      m_axis_tready <= 1'b0;
    else if (m_ready_percent >= 100)
      m_axis_tready <= 1'b1;
    else
      m_axis_tready <= ($urandom_range(99) < m_ready_percent);
  end

  // Driver steps, each starting and ending at a falling edge
  task automatic drive_idle();
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tkeep = '0;
    s_axis_tdata = '0;
    s_probe = 1'b0;
  endtask

  task automatic send_beat(input logic user, input logic last, input logic [15:0] keep,
                           input logic [127:0] data, input logic probe);
    int waited;
    while (s_valid_percent < 100 && $urandom_range(99) >= s_valid_percent) begin
      drive_idle();
      @(negedge clk);
    end
    s_axis_tvalid = 1'b1;
    s_axis_tuser = user;
    s_axis_tlast = last;
    s_axis_tkeep = keep;
    s_axis_tdata = data;
    s_probe = probe;
    waited = 0;
    do begin
      @(negedge clk);
      waited = waited + 1;
      if (waited > STALL_CYCLES)
        fail("s_axis_tready stuck low");
    end while (!s_taken);
    drive_idle();
  endtask

  // An optional beat is offered until taken, or withdrawn once the input has held it for REFUSE_CYCLES;
  // after that every optional beat up to the next reset is skipped, and the reset withdraws the last one.
  task automatic offer_beat(input logic user, input logic last, input logic [15:0] keep,
                            input logic [127:0] data);
    int waited;
    if (refused)
      return;
    s_axis_tvalid = 1'b1;
    s_axis_tuser = user;
    s_axis_tlast = last;
    s_axis_tkeep = keep;
    s_axis_tdata = data;
    s_probe = 1'b0;
    waited = 0;
    do begin
      @(negedge clk);
      waited = waited + 1;
    end while (!s_taken && waited < REFUSE_CYCLES);
    if (s_taken)
      drive_idle();
    else
      refused = 1'b1;
  endtask

  task automatic wait_for_words(input int count);
    int   waited;
    int   last_received;
    waited = 0;
    last_received = received;
    while (received < count) begin
      @(negedge clk);
      if (received != last_received) begin
        waited = 0;
        last_received = received;
      end
      waited = waited + 1;
      if (waited > STALL_CYCLES)
        fail($sformatf("m_axis stalled with %0d of %0d words received", received, count));
    end
  endtask

  task automatic apply_reset(input int length, input logic poison, input logic cut, input logic after_refusal);
    if (!cut && received != expected_issued)
      fail($sformatf("reset with %0d of %0d words received", received, expected_issued));
    if (after_refusal && !refused)
      fail("every optional beat was taken, so the input never stalled ahead of the reset");
    if (after_refusal)
      $display("reset at cycle %0d with a beat held at the input", cycle);
    if (refused)
      drive_idle();
    refused = 1'b0;
    rst_n = 1'b0;
    @(negedge clk);

    // A status request offered during reset must never be taken.
    if (poison) begin
      s_axis_tvalid = 1'b1;
      s_axis_tuser = 1'b1;
      s_axis_tlast = 1'b1;
      s_axis_tkeep = 16'hffff;
      s_axis_tdata = {120'd0, OP_STATUS};
    end
    repeat (length - 1) @(negedge clk);
    rst_n = 1'b1;
    drive_idle();
    if (cut && received < expected_issued) begin
      $display("reset at cycle %0d with %0d of %0d words still to come", cycle, expected_issued - received,
               expected_issued);
      received = expected_issued;
    end
  endtask

  // Vectors into the two lists
  task automatic load_vectors();
    int   words;
    logic done;
    for (int i = 0; i < PROGRAM_LINES; i++)
      program_lines[i] = '0;
    $readmemh(vector_file, program_lines);
    if (program_lines[0][159:152] != LINE_HEADER || program_lines[0][95:64] != VECTOR_MAGIC) begin
      fail($sformatf("no vector header in %s", vector_file));
      return;
    end
    words = 0;
    done = 1'b0;
    for (int i = 1; i < PROGRAM_LINES && !done; i++) begin
      if (program_lines[i][159:152] == LINE_END) begin
        if (i + 1 != int'(program_lines[0][31:0]))
          fail($sformatf("%s holds %0d lines, its header says %0d", vector_file, i + 1, program_lines[0][31:0]));
        done = 1'b1;
      end else if (program_lines[i][159:152] == LINE_EXPECT) begin
        if (words >= EXPECTED_WORDS)
          fail("too many expected words");
        expected_data[words] = program_lines[i][63:0];
        expected_flags[words] = program_lines[i][151:144];
        words = words + 1;
      end
    end
    if (!done)
      fail($sformatf("%s has no end line", vector_file));
    if (words != int'(program_lines[0][63:32]))
      fail($sformatf("%s holds %0d expected words, its header says %0d", vector_file, words, program_lines[0][63:32]));
    expected_total = words;
  endtask

  task automatic finish_mark(input logic [7:0] mark, input logic [31:0] slack, input logic [31:0] tolerance);
    longint cycles;
    measuring = 1'b0;
    if (measure_beats == 0)
      fail("throughput window without log beats");
    cycles = measure_last - measure_first + 1;
    if (mark == MARK_WORKLOAD_END) begin
      workload_done = 1'b1;
      workload_beats = measure_beats;
      workload_cycles = cycles;
      workload_start_time = measure_first_time;
      workload_end_time = measure_last_time;
    end else if (mark == MARK_MODEL_END) begin
      // slack holds the throughput model's cycles for the window
      $display("model window: %0d beats in %0d cycles after the warm-up (%0d from its first beat), the model's %0d cycles",
               measure_beats, cycles, measure_last - measure_start + 1, slack);
      model_beats = model_beats + measure_beats;
      model_cycles = model_cycles + cycles;
      if (cycles > longint'(slack) + longint'(tolerance) || cycles + longint'(tolerance) < longint'(slack))
        fail($sformatf("window took %0d cycles for %0d beats, the throughput model %0d (tolerance %0d)",
                       cycles, measure_beats, slack, tolerance));
    end else begin
      $display("full-rate window: %0d beats in %0d cycles", measure_beats, cycles);
      if (cycles > measure_beats + longint'(slack))
        fail($sformatf("full-rate window took %0d cycles for %0d beats", cycles, measure_beats));
    end
  endtask

  // Driver
  initial begin : driver
    logic [159:0] line;
    logic [7:0]   kind;
    logic [7:0]   flags;
    int           seed;
    logic         running;

    bench_failed = 1'b0;
    rst_n = 1'b0;
    drive_idle();
    scan_en = 1'b0;
    scan_in = '0;
    m_axis_tready = 1'b1;
    cycle = 0;
    received = 0;
    expected_issued = 0;
    expected_total = 0;
    s_valid_percent = 100;
    m_ready_percent = 100;
    hold_until = 0;
    refused = 1'b0;
    s_taken = 1'b0;
    beats_sent = 0;
    reset_acted = 1'b0;
    quiet = 1'b0;
    released = 1'b0;
    release_cycle = 0;
    ready_delay_min = 1 << 30;
    ready_delay_max = 0;
    measuring = 1'b0;
    measure_beats = 0;
    measure_skip = 0;
    measure_start = 0;
    measure_first = 0;
    measure_last = 0;
    workload_done = 1'b0;
    model_beats = 0;
    model_cycles = 0;
    stall_watch = 1'b0;
    stall_run = 0;
    stall_longest = 0;
    probe_cycle = 0;
    probe_armed = 1'b0;
    latency_count = 0;
    latency_min = 1 << 30;
    latency_max = -1;
    previous_rst_n = 1'b0;
    previous_m_valid = 1'b0;
    previous_m_ready = 1'b0;
    previous_s_valid = 1'b0;
    previous_s_ready = 1'b0;
    line_index = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "records";
    verbose = $test$plusargs("verbose");
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    vector_file = {"tests/cases/top_", test_name, ".hex"};
    load_vectors();

    // Reset at its minimum length, then the first vector offered at once
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;

    running = 1'b1;
    line_index = 1;
    while (running) begin
      line = program_lines[line_index];
      kind = line[159:152];
      flags = line[151:144];
      case (kind)
        LINE_END: running = 1'b0;
        LINE_BEAT: begin
          if (flags[3])
            offer_beat(flags[0], flags[1], line[143:128], line[127:0]);
          else if (refused)
            fail("a beat that must be taken follows a refused optional beat");
          else
            send_beat(flags[0], flags[1], line[143:128], line[127:0], flags[2]);
        end
        LINE_EXPECT: expected_issued = expected_issued + 1;
        LINE_IDLE: begin
          drive_idle();
          repeat (int'(line[31:0])) @(negedge clk);
        end
        LINE_SYNC: begin
          drive_idle();
          wait_for_words(expected_issued);
          repeat (int'(line[31:0])) @(negedge clk);
        end
        LINE_RESET: apply_reset(int'(line[31:0]), flags[0], flags[1], flags[2]);
        LINE_MODE: begin
          s_valid_percent = int'(line[7:0]);
          m_ready_percent = int'(line[15:8]);
        end
        LINE_HOLD: hold_until = cycle + longint'(line[31:0]);
        LINE_MARK: begin
          if (line[7:0] == MARK_WORKLOAD_START || line[7:0] == MARK_RATE_START) begin
            // 47:16 beats of warm-up before the window opens
            measuring = 1'b1;
            measure_beats = 0;
            measure_skip = longint'(line[47:16]);
            measure_start = -1;
          end else if (line[7:0] == MARK_WORKLOAD_END || line[7:0] == MARK_RATE_END ||
                       line[7:0] == MARK_MODEL_END) begin
            finish_mark(line[7:0], line[47:16], line[79:48]);
          end else if (line[7:0] == MARK_STALL_START) begin
            stall_watch = 1'b1;
            stall_run = 0;
            stall_longest = 0;
          end else if (line[7:0] == MARK_STALL_END) begin
            // The input must have stalled that long with a log beat offered, or the window never filled.
            stall_watch = 1'b0;
            $display("stall window: input held for at most %0d cycles in a row", stall_longest);
            if (stall_longest < longint'(line[47:16]))
              fail($sformatf("input held for at most %0d cycles in a row, at least %0d expected",
                             stall_longest, line[47:16]));
          end else begin
            fail("unknown mark");
          end
        end
        LINE_NEEDLE: begin
          send_beat(1'b1, flags[0], 16'hffff,
                    {96'd0, 3'd0, line[132:128], 5'd0, line[135:133], line[143:136], OP_NEEDLE}, 1'b0);
          send_beat(1'b1, flags[1], 16'hffff, line[127:0], 1'b0);
        end
        default: fail($sformatf("unknown vector line kind %02h", kind));
      endcase
      if (running)
        line_index = line_index + 1;
    end

    // Every expected word, then nothing more
    drive_idle();
    wait_for_words(expected_total);
    m_ready_percent = 100;
    hold_until = 0;
    repeat (DRAIN_CYCLES) @(negedge clk);

    $display("tse_top_tb: test %s, %0d beats in, %0d words out, %0d cycles, ready %0d to %0d cycles after reset",
             test_name, beats_sent, received, cycle, ready_delay_min, ready_delay_max);
    if (workload_done) begin
      $display("FIGURE workload_beats_per_kcycle %0d", (workload_beats * 1000) / workload_cycles);
      $display("FIGURE workload_stream_start_ns %0d", longint'(workload_start_time));
      $display("FIGURE workload_stream_end_ns %0d", longint'(workload_end_time));
      $display("workload: %0d log beats in %0d cycles", workload_beats, workload_cycles);
    end
    if (model_cycles > 0)
      $display("FIGURE model_windows_beats_per_kcycle %0d", (model_beats * 1000) / model_cycles);
    if (latency_count > 0) begin
      $display("FIGURE lookup_latency_max_cycles %0d", latency_max);
      $display("FIGURE lookup_latency_min_cycles %0d", latency_min);
      if (latency_min != LOOKUP_LATENCY || latency_max != LOOKUP_LATENCY)
        fail($sformatf("lookup latency %0d to %0d cycles, the specification's is %0d",
                       latency_min, latency_max, LOOKUP_LATENCY));
    end
    $display("FIGURE cycles %0d", cycle);
    if (!bench_failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
