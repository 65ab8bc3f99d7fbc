// Request queue of one lane, offering its head, or the input register while it is empty
module tse_bank_queue
  import tse_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                load,
  input  logic                push,
  input  logic [REQ_BITS-1:0] push_request,
  input  logic [ROW_BITS-1:0] push_left_row,
  input  logic [ROW_BITS-1:0] push_right_row,
  input  logic                pop,

  output logic                head_valid,
  output logic [REQ_BITS-1:0] offered_request,
  output logic [ROW_BITS-1:0] offered_left_row,
  output logic [ROW_BITS-1:0] offered_right_row
);

  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic [REQ_BITS-1:0]     entries [QUEUE_DEPTH];
  logic [ROW_BITS-1:0]     entry_left_rows [QUEUE_DEPTH];
  logic [ROW_BITS-1:0]     entry_right_rows [QUEUE_DEPTH];

  // Pointers and fill level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      head_valid <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
        head_valid <= 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
        head_valid <= (count != 1);
      end
    end
  end

  // Entries, each behind its own clock gate. The gate opens for every request in the input
  // register, whether it is pushed or taken straight by the arbiter, so that its enable does not
  // wait for the grant. An entry written but not pushed lies beyond the tail and is never offered.
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    logic                entry_clk;
    logic [REQ_BITS-1:0] entry_request;
    logic [ROW_BITS-1:0] entry_left_row;
    logic [ROW_BITS-1:0] entry_right_row;

    tse_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (load && write_pointer == entry),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_request <= push_request;
      entry_left_row <= push_left_row;
      entry_right_row <= push_right_row;
    end

    assign entries[entry] = entry_request;
    assign entry_left_rows[entry] = entry_left_row;
    assign entry_right_rows[entry] = entry_right_row;
  end

  // Offered request as one AND-OR over the entries and the input register, selected from
  // registers only, so that it settles while the arbiter decides
  always_comb begin
    offered_request = push_request & {REQ_BITS{!head_valid}};
    offered_left_row = push_left_row & {ROW_BITS{!head_valid}};
    offered_right_row = push_right_row & {ROW_BITS{!head_valid}};
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      offered_request = offered_request
                        | (entries[entry] & {REQ_BITS{head_valid && read_pointer == POINTER_BITS'(entry)}});
      offered_left_row = offered_left_row
                         | (entry_left_rows[entry] & {ROW_BITS{head_valid && read_pointer == POINTER_BITS'(entry)}});
      offered_right_row = offered_right_row
                          | (entry_right_rows[entry] & {ROW_BITS{head_valid && read_pointer == POINTER_BITS'(entry)}});
    end
  end

  // Assertions start at the first reset cycle. A random start leaves the registered reset
  // high for the cycles before the pin's reset comes through, and the state is not yet
  // defined then. The flag feeds only assertions, which synthesis ignores, so it leaves
  // no register in the netlist.
  logic assertions_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assertions_on <= 1'b1;
    end
  end

  // Credits leave room for every request
  a_no_overflow: assert property (@(posedge clk) disable iff (!rst_n || !assertions_on)
    !(push && !pop && count == (POINTER_BITS+1)'(QUEUE_DEPTH)));

  // A request taken straight from the input register leaves an empty queue, so the entry that its
  // gate wrote holds nothing live
  a_load_free_entry: assert property (@(posedge clk) disable iff (!rst_n || !assertions_on)
    load && !push |-> count == '0);

  a_no_underflow: assert property (@(posedge clk) disable iff (!rst_n || !assertions_on)
    !(pop && !head_valid));

endmodule
