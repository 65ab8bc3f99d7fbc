`timescale 1ns/1ps
// Four-state reset checks of both levels, for Icarus on the RTL or a netlist

// Token search engine top level
module fourstate_top_tb;

  parameter int SCAN_PORTS = 248;
  parameter int RESET_CYCLES = 16;
  parameter int RESET_DEPTH = 4;
  parameter int READY_TIMEOUT = 2000;
  parameter int WORD_TIMEOUT = 400;

  reg                   clk;
  reg                   rst_n;
  reg  [127:0]          s_axis_tdata;
  reg  [15:0]           s_axis_tkeep;
  reg                   s_axis_tlast;
  reg                   s_axis_tuser;
  reg                   s_axis_tvalid;
  wire                  s_axis_tready;
  wire [63:0]           m_axis_tdata;
  wire                  m_axis_tuser;
  wire                  m_axis_tlast;
  wire                  m_axis_tvalid;
  reg                   m_axis_tready;
  reg                   scan_en;
  reg  [SCAN_PORTS-1:0] scan_in;
  wire [SCAN_PORTS-1:0] scan_out;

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

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // Control outputs, sampled at every falling edge once the reset has reached every register
  integer reset_edges;
  integer cycle;
  integer words;
  reg     checking;
  reg     failed;
  reg [64:0] word_log [0:7];

  task fail(input [8*96-1:0] message);
    begin
      $display("FOURSTATE FAIL tse_top: %0s at cycle %0d", message, cycle);
      failed = 1'b1;
      $finish;
    end
  endtask

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (rst_n === 1'b0)
      reset_edges = reset_edges + 1;
    if (reset_edges >= RESET_DEPTH)
      checking = 1'b1;
  end

  always @(negedge clk) begin
    if (checking) begin
      if (^s_axis_tready === 1'bx)
        fail("s_axis_tready unknown");
      if (^m_axis_tvalid === 1'bx)
        fail("m_axis_tvalid unknown");
      if (^m_axis_tuser === 1'bx)
        fail("m_axis_tuser unknown");
      if (^m_axis_tlast === 1'bx)
        fail("m_axis_tlast unknown");
      if (m_axis_tvalid && m_axis_tready) begin
        if (^m_axis_tdata === 1'bx)
          fail("m_axis_tdata unknown in a transfer");
        if (words < 8)
          word_log[words] = {m_axis_tuser, m_axis_tdata};
        words = words + 1;
      end
    end
  end

  // One beat, held until it is taken
  task send(input user, input last, input [15:0] keep, input [127:0] data);
    integer waited;
    begin
      s_axis_tvalid = 1'b1;
      s_axis_tuser = user;
      s_axis_tlast = last;
      s_axis_tkeep = keep;
      s_axis_tdata = data;
      waited = 0;
      @(posedge clk);
      while (s_axis_tready !== 1'b1) begin
        waited = waited + 1;
        if (waited > WORD_TIMEOUT)
          fail("s_axis_tready stuck low");
        @(posedge clk);
      end
      #0.1;
      s_axis_tvalid = 1'b0;
      s_axis_tuser = 1'b0;
      s_axis_tlast = 1'b0;
      s_axis_tkeep = 16'h0000;
      s_axis_tdata = 128'h0;
    end
  endtask

  integer waited;

  initial begin
    failed = 1'b0;
    checking = 1'b0;
    reset_edges = 0;
    cycle = 0;
    words = 0;
    rst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tkeep = 16'h0000;
    s_axis_tdata = 128'h0;
    m_axis_tready = 1'b1;
    scan_en = 1'b0;
    scan_in = {SCAN_PORTS{1'b0}};

    // Reset at its minimum length
    repeat (RESET_CYCLES) @(posedge clk);
    #0.1;
    rst_n = 1'b1;

    // Clear sweep
    waited = 0;
    while (s_axis_tready !== 1'b1) begin
      @(posedge clk);
      #0.1;
      waited = waited + 1;
      if (waited > READY_TIMEOUT)
        fail("s_axis_tready never rose after reset");
    end
    $display("fourstate tse_top: s_axis_tready high %0d cycles after reset", waited);

    // Query 0 on the token alarm, a matching record, then a status request
    send(1'b1, 1'b0, 16'hffff, {96'h0, 8'h01, 8'h01, 8'h00, 8'h02});
    send(1'b1, 1'b0, 16'hffff, {96'h0, 8'h05, 8'h00, 8'h00, 8'h03});
    send(1'b1, 1'b1, 16'hffff, {88'h0, "mrala"});
    send(1'b0, 1'b0, 16'h003f, {80'h0, 8'h0a, "mrala"});
    send(1'b1, 1'b1, 16'hffff, {120'h0, 8'h04});

    waited = 0;
    while (words < 2) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > WORD_TIMEOUT)
        fail("expected output words did not arrive");
    end
    repeat (20) @(posedge clk);
    if (words != 2)
      fail("more output words than expected");
    if (word_log[0] !== {1'b0, 32'd0, 32'h0000_0001})
      fail("record word wrong");
    if (word_log[1] !== {1'b1, 32'd1, 4'h1, 4'h1, 12'h0, 12'h0})
      fail("status word wrong");
    if (!failed)
      $display("FOURSTATE PASS tse_top: %0d cycles, control outputs known after reset", cycle);
    $finish;
  end

endmodule

// Dictionary-bank partition
module fourstate_bank_tb;

  parameter int LANES = 4;
  parameter int SCAN_CHAINS = 28;
  parameter int RESET_CYCLES = 16;
  parameter int RESET_DEPTH = 4;
  parameter int READY_TIMEOUT = 2000;
  parameter int RESPONSE_TIMEOUT = 400;
  parameter int LANE_BITS = (LANES > 4) ? 3 : 2;

  reg                    clk;
  reg                    rst_n;
  reg  [LANES-1:0]       req_valid;
  reg  [LANES*128-1:0]   req_key;
  reg  [LANES*5-1:0]     req_length;
  reg  [LANES*5-1:0]     req_tag;
  reg  [LANES-1:0]       req_write;
  reg  [LANES*9-1:0]     req_posting;
  wire                   rsp_valid;
  wire [LANE_BITS-1:0]   rsp_lane;
  wire [4:0]             rsp_tag;
  wire                   rsp_hit;
  wire [35:0]            rsp_postings;
  wire [2:0]             rsp_status;
  wire                   rsp_parity_error;
  wire [LANES-1:0]       credit_return;
  wire                   bank_ready;
  reg                    scan_en;
  reg  [SCAN_CHAINS-1:0] scan_in;
  wire [SCAN_CHAINS-1:0] scan_out;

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

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  integer reset_edges;
  integer cycle;
  integer responses;
  integer credits;
  integer hits;
  reg     checking;
  reg     failed;
  reg     write_answered;

  task fail(input [8*96-1:0] message);
    begin
      $display("FOURSTATE FAIL tse_bank: %0s at cycle %0d", message, cycle);
      failed = 1'b1;
      $finish;
    end
  endtask

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (rst_n === 1'b0)
      reset_edges = reset_edges + 1;
    if (reset_edges >= RESET_DEPTH)
      checking = 1'b1;
  end

  integer lane;

  always @(negedge clk) begin
    if (checking) begin
      if (^rsp_valid === 1'bx)
        fail("rsp_valid unknown");
      if (^credit_return === 1'bx)
        fail("credit_return unknown");
      if (^bank_ready === 1'bx)
        fail("bank_ready unknown");
      for (lane = 0; lane < LANES; lane = lane + 1)
        if (credit_return[lane])
          credits = credits + 1;
      if (rsp_valid) begin
        if (^{rsp_lane, rsp_tag, rsp_status} === 1'bx)
          fail("response lane, tag or status unknown");
        if (rsp_status != 3'd0) begin
          if (rsp_status != 3'd1 || rsp_tag != 5'b10000 || rsp_lane != 0)
            fail("needle write answered wrongly");
          write_answered = 1'b1;
        end else begin
          if (^{rsp_hit, rsp_parity_error} === 1'bx)
            fail("lookup hit or parity flag unknown");
          if (rsp_hit !== (rsp_lane[0] == 1'b0) || rsp_tag != {{(5-LANE_BITS){1'b0}}, rsp_lane})
            fail("lookup answered wrongly");
          if (rsp_hit)
            hits = hits + 1;
          responses = responses + 1;
        end
      end
    end
  end

  // Requests for one cycle on the lanes in valid
  task request(input [LANES-1:0] valid, input write, input [127:0] even_key, input [4:0] even_length,
               input [127:0] odd_key, input [4:0] odd_length);
    integer index;
    begin
      for (index = 0; index < LANES; index = index + 1) begin
        req_key[index*128 +: 128] = index[0] ? odd_key : even_key;
        req_length[index*5 +: 5] = index[0] ? odd_length : even_length;
        req_tag[index*5 +: 5] = write ? 5'b10000 : index[4:0];
      end
      req_valid = valid;
      req_write = {{(LANES-1){1'b0}}, write};
      req_posting = {{(LANES-1)*9{1'b0}}, write ? 9'b0001_00000 : 9'b0};
      @(posedge clk);
      #0.1;
      req_valid = {LANES{1'b0}};
      req_write = {LANES{1'b0}};
      req_posting = {LANES*9{1'b0}};
    end
  endtask

  integer waited;

  initial begin
    failed = 1'b0;
    checking = 1'b0;
    write_answered = 1'b0;
    reset_edges = 0;
    cycle = 0;
    responses = 0;
    credits = 0;
    hits = 0;
    rst_n = 1'b0;
    req_valid = {LANES{1'b0}};
    req_key = {LANES*128{1'b0}};
    req_length = {LANES*5{1'b0}};
    req_tag = {LANES*5{1'b0}};
    req_write = {LANES{1'b0}};
    req_posting = {LANES*9{1'b0}};
    scan_en = 1'b0;
    scan_in = {SCAN_CHAINS{1'b0}};

    // Reset at its minimum length
    repeat (RESET_CYCLES) @(posedge clk);
    #0.1;
    rst_n = 1'b1;

    // Clear sweep
    waited = 0;
    while (bank_ready !== 1'b1) begin
      @(posedge clk);
      #0.1;
      waited = waited + 1;
      if (waited > READY_TIMEOUT)
        fail("bank_ready never rose after reset");
    end
    $display("fourstate tse_bank: bank_ready high %0d cycles after reset", waited);

    // A needle write of alarm on lane 0, then lookups of alarm on even lanes and mxyz on odd ones
    request({{(LANES-1){1'b0}}, 1'b1}, 1'b1, {88'h0, "mrala"}, 5'd5, 128'h0, 5'd0);
    waited = 0;
    while (!write_answered) begin
      @(posedge clk);
      #0.1;
      waited = waited + 1;
      if (waited > RESPONSE_TIMEOUT)
        fail("needle write not answered");
    end
    request({LANES{1'b1}}, 1'b0, {88'h0, "mrala"}, 5'd5, {96'h0, "zyxm"}, 5'd4);
    request({LANES{1'b1}}, 1'b0, {88'h0, "mrala"}, 5'd5, {96'h0, "zyxm"}, 5'd4);

    waited = 0;
    while (responses < 2 * LANES) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > RESPONSE_TIMEOUT)
        fail("lookups not answered");
    end
    repeat (20) @(posedge clk);
    if (responses != 2 * LANES || hits != 2 * ((LANES + 1) / 2) || credits != 2 * LANES + 1)
      fail("wrong count of responses, hits or credits");
    if (!failed)
      $display("FOURSTATE PASS tse_bank: %0d cycles, control outputs known after reset", cycle);
    $finish;
  end

endmodule
