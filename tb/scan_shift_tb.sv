// Scan shift of every chain of one level's netlist, driven by scripts/scan_shift_sim.sh
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int CYCLES = `SCAN_CYCLES;
  localparam int WINDOW = 64;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  integer seed = 20250311;

  // Every other input floats: with scan_en high a scan flop takes SI only
  `SCAN_TOP dut (
    .clk      (clk),
    .rst_n    (1'b0),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Shift at 100 MHz, sampling scan_out just before the next edge
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = $random(seed);
      sent[cycle] = scan_in;
      #5 clk = 1'b1;
      #4 seen[cycle] = scan_out;
      #1 clk = 1'b0;
    end

    // A chain of N flops shows after edge k the bit sent at edge k - N + 1,
    // inverted when the path inverts; the shortest lag that matches every
    // later sample is the chain's length.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int inverted;
      int unknown;
      length = 0;
      inverted = 0;
      for (int lag = 1; lag <= CYCLES - WINDOW && length == 0; lag++) begin
        for (int polarity = 0; polarity < 2 && length == 0; polarity++) begin
          bit match;
          match = 1'b1;
          for (int cycle = lag - 1; cycle < CYCLES && match; cycle++)
            match = (seen[cycle][chain] === (sent[cycle - lag + 1][chain] ^ polarity[0]));
          if (match) begin
            length = lag;
            inverted = polarity;
          end
        end
      end
      if (length > 0) begin
        $display("CHAIN %0d LENGTH %0d INVERTED %0d", chain, length, inverted);
      end else begin
        unknown = 0;
        for (int cycle = CYCLES - WINDOW; cycle < CYCLES; cycle++)
          if (seen[cycle][chain] !== 1'b0 && seen[cycle][chain] !== 1'b1)
            unknown++;
        $display("CHAIN %0d BROKEN %0d of the last %0d samples unknown", chain, unknown, WINDOW);
      end
    end
    $display("SHIFT DONE %0d cycles", CYCLES);
    $finish;
  end

endmodule
