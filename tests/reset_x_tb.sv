// ======================================================================
// reset_x_tb.sv : control outputs known after reset
// ======================================================================

`timescale 1ns/1ps

module reset_x_tb;

  localparam real  PERIOD_NS    = 0.909;
  localparam int   RESET_CYCLES = 8;
  localparam int   SETTLE       = 16;

  localparam logic RST_N_START  = 1'b1;
  localparam logic TRST_N_START = 1'b1;
  localparam logic TREADY_START = 1'b1;

  `include "tb/neuquen_hje_ports.svh"

  // ---------------------------------------------------------------- clocks
  always #(PERIOD_NS / 2.0) clk = ~clk;
  always #20 tck = ~tck;

  // ---------------------------------------------------------------- checks
  int unknown = 0;

  task automatic check_known(string name, logic [255:0] value, int width);
    for (int i = 0; i < width; i++)
      if ($isunknown(value[i])) begin
        $display("UNKNOWN %s[%0d] %b", name, i, value[i]);
        unknown++;
      end
  endtask

  // ---------------------------------------------------------------- sequence
  // Both resets are low together with both clocks running, as at
  // power-up; the TAP needs a tck edge to leave Test-Logic-Reset.
  initial begin
    #1;
    rst_n  = 1'b0;
    trst_n = 1'b0;
    repeat (RESET_CYCLES * 2)
      @(negedge tck);
    rst_n  = 1'b1;
    trst_n = 1'b1;
    repeat (SETTLE)
      @(posedge clk);
    @(negedge clk);

    check_known("s_axis_tready", 256'(s_axis_tready), 1);
    check_known("m_axis_tvalid", 256'(m_axis_tvalid), 1);
    check_known("m_axis_tlast",  256'(m_axis_tlast),  1);
    check_known("m_axis_tkeep",  256'(m_axis_tkeep),  32);
    check_known("m_axis_tuser",  256'(m_axis_tuser),  2);
    check_known("tdo",           256'(tdo),           1);
    check_known("scan_out",      256'(scan_out),      32);

    $display("RESET_X %0d unknown control output bits, %0d clk cycles after release", unknown, SETTLE);
    if (unknown != 0)
      $error("%0d control output bits unknown after reset", unknown);
    $finish;
  end

endmodule
