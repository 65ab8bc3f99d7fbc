// Register slice on the log stream input, with s_axis_tready from a register. Each beat's
// configuration command class is decoded on the way in and kept beside it.
module tse_axis_in
  import tse_command_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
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
  output logic         beat_user,
  output command_class_t beat_class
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
  command_class_t        input_class;
  command_class_t        skid_class;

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

  // Main and skid registers. They take plain load enables, not clock gates: a gate is clocked
  // about 180 ps ahead of its 146 flops, and the enable comes from the tokenizer's ready across the
  // strip. The main register may load a beat that was not accepted, but only while beat_valid falls
  // or stays low. The command class is loaded with the fields, so it is always the class of
  // beat_data's first four bytes.
  assign input_fields = {s_axis_tuser, s_axis_tlast, s_axis_tkeep, s_axis_tdata};
  assign input_class = command_class(s_axis_tdata[31:0]);
  assign main_load = main_open;
  assign skid_load = !main_open && accept;

  always_ff @(posedge clk) begin
    if (main_load) begin
      main_fields <= skid_valid ? skid_fields : input_fields;
      beat_class <= skid_valid ? skid_class : input_class;
    end
    if (skid_load) begin
      skid_fields <= input_fields;
      skid_class <= input_class;
    end
  end

  assign {beat_user, beat_last, beat_keep, beat_data} = main_fields;

endmodule
