// Simulation model of fakeram_256x128: a write replaces the word, and the read
// data turns unknown at every edge with ce_in low, as in the kit's own model.
// The kit's model ORs the new word into the old one, which leaves cleared words
// unknown and keeps a parity bit from ever falling, so that write is not copied.
module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [127:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [127:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

  // Fault hook for parity tests: +sram_flip=INSTANCE,ROW,BIT,WRITES flips one stored bit once, in
  // the instance whose path ends in INSTANCE (escape characters and spaces left out). It acts half
  // a cycle after the WRITES-th write to ROW that follows the first clear sweep, or right after
  // that sweep when WRITES is 0. A sweep is seen as zero words written to rows 0 to 255 in order.
  // Without the plusarg the hook does nothing. Synthesis tools read this file for the ports
  // alone, and Yosys cannot parse plusargs, so the hook is left out when SYNTHESIS is defined.
`ifndef SYNTHESIS
  reg [8*160-1:0] flip_text;
  reg [8*160-1:0] flip_name;
  reg [8*160-1:0] flip_path;
  reg [8*160-1:0] flip_mask;
  reg [7:0]       flip_char;
  reg             flip_on;
  reg             flip_swept;
  reg             flip_due;
  integer         flip_row;
  integer         flip_bit;
  integer         flip_writes;
  integer         flip_field;
  integer         sweep_next;
  integer         writes_seen;
  integer         i;

  initial begin
    flip_on = 1'b0;
    flip_swept = 1'b0;
    flip_due = 1'b0;
    sweep_next = 0;
    writes_seen = 0;
    if ($value$plusargs("sram_flip=%s", flip_text)) begin

      // fields of the plusarg
      flip_name = 0;
      flip_mask = 0;
      flip_row = 0;
      flip_bit = 0;
      flip_writes = 0;
      flip_field = 0;
      for (i = 159; i >= 0; i = i - 1) begin
        flip_char = flip_text[8*i +: 8];
        if (flip_char == ",")
          flip_field = flip_field + 1;
        else if (flip_char != 0 && flip_field == 0) begin
          flip_name = {flip_name[8*159-1:0], flip_char};
          flip_mask = {flip_mask[8*159-1:0], 8'hFF};
        end else if (flip_char != 0 && flip_field == 1)
          flip_row = 10 * flip_row + flip_char - "0";
        else if (flip_char != 0 && flip_field == 2)
          flip_bit = 10 * flip_bit + flip_char - "0";
        else if (flip_char != 0 && flip_field == 3)
          flip_writes = 10 * flip_writes + flip_char - "0";
      end

      // this instance's path without escapes
      $sformat(flip_text, "%m");
      flip_path = 0;
      for (i = 159; i >= 0; i = i - 1) begin
        flip_char = flip_text[8*i +: 8];
        if (flip_char != 0 && flip_char != "\\" && flip_char != " ")
          flip_path = {flip_path[8*159-1:0], flip_char};
      end

      if (flip_field != 3 || flip_mask == 0 || flip_row > 255 || flip_bit > 127) begin
        $display("ERROR: +sram_flip wants INSTANCE,ROW,BIT,WRITES");
        $finish;
      end else if (((flip_path ^ flip_name) & flip_mask) == 0) begin
        flip_on = 1'b1;
        $display("%m: bit %0d of row %0d flips after write %0d to it", flip_bit, flip_row, flip_writes);
      end
    end
  end

  // Sweep, then writes to the row
  always @(posedge clk) begin
    if (flip_on && ce_in && we_in) begin
      if (!flip_swept) begin
        if (wd_in == 128'b0 && addr_in == 8'd0)
          sweep_next = 1;
        else if (wd_in == 128'b0 && sweep_next != 0 && addr_in == sweep_next[7:0])
          sweep_next = sweep_next + 1;
        else
          sweep_next = 0;
        if (sweep_next == 256) begin
          flip_swept = 1'b1;
          flip_due = flip_writes == 0;
        end
      end else if (addr_in == flip_row[7:0]) begin
        writes_seen = writes_seen + 1;
        flip_due = writes_seen == flip_writes;
      end
    end
  end

  always @(negedge clk) begin
    if (flip_due) begin
      mem[flip_row][flip_bit] = ~mem[flip_row][flip_bit];
      flip_due = 1'b0;
      flip_on = 1'b0;
      $display("%m: bit %0d of row %0d flipped at %0t", flip_bit, flip_row, $time);
    end
  end
`endif

endmodule
