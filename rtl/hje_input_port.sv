// ======================================================================
// hje_input_port.sv : input stream register on the root clock
// ======================================================================

module hje_input_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_n_next,

  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tuser,
  input  logic         input_hold,
  input  logic         input_hold_next,

  output logic         beat_valid,
  output logic [255:0] beat_data,
  output logic         beat_last,
  output logic         beat_user,
  input  logic         beat_take,
  input  logic         window_full
);

  logic beat_load;
  logic beat_held;

  // ---------------------------------------------------------------- handshake
  // s_axis_tready is a flop with no gate behind it. It is raised only
  // when the beat that may arrive next finds room: either this register
  // is free after the edge, or the decoder's window is, and the window
  // then takes the beat held here. The reset and the MBIST hold enter by
  // their values of the next cycle, so that no beat is taken while the
  // core is in reset or the input is held.
  assign beat_load = s_axis_tvalid & s_axis_tready;
  assign beat_held = beat_load | (beat_valid & ~beat_take);

  always_ff @(posedge clk) begin
    if (!rst_n)
      s_axis_tready <= 1'b0;
    else
      s_axis_tready <= rst_n_next & ~input_hold_next & ~input_hold & ~(beat_held & window_full);
  end

  // ---------------------------------------------------------------- register
  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= beat_held;
  end

  always_ff @(posedge clk) begin
    if (beat_load) begin
      beat_data <= s_axis_tdata;
      beat_last <= s_axis_tlast;
      beat_user <= s_axis_tuser;
    end
  end

endmodule
