// ======================================================================
// hje_input_port.sv : input stream register on the root clock
// ======================================================================

module hje_input_port (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tuser,
  input  logic         input_hold,

  output logic         beat_valid,
  output logic [255:0] beat_data,
  output logic         beat_last,
  output logic         beat_user,
  input  logic         beat_ready
);

  logic beat_take;
  logic beat_load;

  // ---------------------------------------------------------------- handshake
  // beat_ready comes straight from decoder flops, so tready stays a
  // short path from registers.
  assign beat_take     = beat_valid & beat_ready;
  assign s_axis_tready = rst_n & ~input_hold & (~beat_valid | beat_ready);
  assign beat_load     = s_axis_tvalid & s_axis_tready;

  // ---------------------------------------------------------------- register
  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else if (beat_load)
      beat_valid <= 1'b1;
    else if (beat_take)
      beat_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (beat_load) begin
      beat_data <= s_axis_tdata;
      beat_last <= s_axis_tlast;
      beat_user <= s_axis_tuser;
    end
  end

endmodule
