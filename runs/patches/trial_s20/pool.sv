// Trial s20: the lookup side of a pool of K tokens shared by the banks, for a cell count only. Each entry
// holds a key word and four postings; each of the four lanes compares its key with every entry in one
// cycle and registers a hit and the ORed postings. The control that fills the pool is left out.
module pool #(parameter int K = 4) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       write,
  input  logic [$clog2(K+1)-1:0]     write_entry,
  input  logic [127:0]               write_key,
  input  logic [35:0]                write_postings,
  input  logic [4*128-1:0]           lane_key,
  output logic [3:0]                 lane_hit,
  output logic [4*36-1:0]            lane_postings
);
  logic [127:0] key [K];
  logic [35:0]  postings [K];
  logic [K-1:0] valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (write) begin
      valid[write_entry] <= 1'b1;
      key[write_entry] <= write_key;
      postings[write_entry] <= write_postings;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      logic        hit;
      logic [35:0] found;
      hit = 1'b0;
      found = '0;
      for (int entry = 0; entry < K; entry++) begin
        if (valid[entry] && key[entry] == lane_key[lane*128 +: 128]) begin
          hit = 1'b1;
          found |= postings[entry];
        end
      end
      lane_hit[lane] <= hit;
      lane_postings[lane*36 +: 36] <= found;
    end
  end
endmodule
