// Output queue and m_axis register slice.
// Words from the sequencer enter a short queue, or go straight to the output register when the
// queue is empty. A record word marked wrap_after is followed by a wrap status word made here,
// which takes the status counters as it enters the output register. Every other word comes
// complete from the sequencer.
module tse_axis_out
  import tse_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        output_enable,

  // Words from the sequencer
  input  logic        word_valid,
  output logic        word_ready,
  input  logic        word_user,
  input  logic [63:0] word_data,
  input  logic        word_wrap_after,

  // Status counters for the wrap word
  input  logic [27:0] status_fields,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  output logic        empty
);

  localparam int QUEUE_WORDS = 2;
  localparam int POINTER_BITS = $clog2(QUEUE_WORDS);
  localparam int ENTRY_BITS = 66;

  logic [ENTRY_BITS-1:0]   queue_entry [QUEUE_WORDS];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS:0]   count;
  logic                    queue_full;

  logic                    out_valid;
  logic                    out_user;
  logic [63:0]             out_data;
  logic                    out_wrap_after;

  logic                    transfer;
  logic                    out_free;
  logic                    word_accept;
  logic                    bypass;
  logic                    pop;
  logic                    push;
  logic                    out_load;
  logic [ENTRY_BITS-1:0]   out_next;

  assign transfer = m_axis_tvalid && m_axis_tready;
  assign out_free = !out_valid || transfer;

  // Ready depends on registers only
  assign queue_full = count == (POINTER_BITS+1)'(QUEUE_WORDS);
  assign word_ready = !queue_full;
  assign word_accept = word_valid && word_ready;

  // Output register source: the wrap word, the queue head, or the input word
  always_comb begin
    pop = 1'b0;
    bypass = 1'b0;
    out_load = 1'b0;
    out_next = {1'b1, 1'b0, 32'h0, KIND_WRAP, status_fields};
    if (out_free) begin
      if (out_valid && out_wrap_after) begin
        out_load = 1'b1;
      end else if (count != '0) begin
        pop = 1'b1;
        out_load = 1'b1;
        out_next = queue_entry[read_pointer];
      end else if (word_accept) begin
        bypass = 1'b1;
        out_load = 1'b1;
        out_next = {word_user, word_wrap_after, word_data};
      end
    end
  end

  assign push = word_accept && !bypass;

  // Queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(pop);
    end
  end

  // An entry also loads a word that bypasses it. The entry is free then and its pointer stays,
  // and the gate's enable does not wait for m_axis_tready.
  for (genvar entry = 0; entry < QUEUE_WORDS; entry++) begin : g_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] entry_q;

    tse_clock_gate u_gate (
      .clk       (clk),
      .enable    (word_accept && write_pointer == POINTER_BITS'(entry)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {word_user, word_wrap_after, word_data};
    end

    assign queue_entry[entry] = entry_q;
  end

  // Output register; tuser is reset too, since it is a port that must never be unknown
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_user <= 1'b0;
      out_wrap_after <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= out_load;
      end
      if (out_load) begin
        {out_user, out_wrap_after} <= out_next[ENTRY_BITS-1 -: 2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_data <= out_next[63:0];
    end
  end

  assign m_axis_tvalid = out_valid && output_enable;
  assign m_axis_tdata = out_data;
  assign m_axis_tuser = out_user;
  assign m_axis_tlast = 1'b1;

  assign empty = !out_valid && count == '0;

endmodule
