// Register slice on the log stream input, with s_axis_tready from a register
module tse_axis_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         accept_enable,

  // Stream in
  input  logic [127:0] s_axis_tdata,
  input  logic [15:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  // Beats out
  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [127:0] beat_data,
  output logic [15:0]  beat_keep,
  output logic         beat_last,
  output logic         beat_user
);

  localparam int FIELD_BITS = 128 + 16 + 1 + 1;

  logic                  ready_register;
  logic                  skid_valid;
  logic                  accept;
  logic                  main_open;
  logic                  main_load;
  logic                  skid_load;
  logic [FIELD_BITS-1:0] input_fields;
  logic [FIELD_BITS-1:0] main_fields;
  logic [FIELD_BITS-1:0] skid_fields;
  logic                  main_clk;
  logic                  skid_clk;

  // Handshake
  assign s_axis_tready = ready_register && accept_enable;
  assign accept = s_axis_tvalid && s_axis_tready;
  assign main_open = !beat_valid || beat_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_register <= 1'b0;
    end else begin
      if (main_open) begin
        beat_valid <= skid_valid || accept;
      end
      skid_valid <= !main_open && (skid_valid || accept);
      ready_register <= main_open || !(skid_valid || accept);
    end
  end

  // Main and skid registers. Their gates open on local flops only, because s_axis_tvalid arrives
  // late and a gate is clocked ahead of its flops. A register may then load a beat that was not
  // accepted, but only while its valid flag falls or stays low. The skid is always empty while
  // ready_register is high.
  assign input_fields = {s_axis_tuser, s_axis_tlast, s_axis_tkeep, s_axis_tdata};
  assign main_load = main_open;
  assign skid_load = !main_open && ready_register;

  tse_clock_gate u_main_gate (
    .clk       (clk),
    .enable    (main_load),
    .scan_en   (scan_en),
    .gated_clk (main_clk)
  );

  always_ff @(posedge main_clk) begin
    main_fields <= skid_valid ? skid_fields : input_fields;
  end

  tse_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_fields <= input_fields;
  end

  assign {beat_user, beat_last, beat_keep, beat_data} = main_fields;

endmodule
