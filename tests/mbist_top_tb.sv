// ======================================================================
// mbist_top_tb.sv : MBIST_RUN through the TAP on the top netlist
// ======================================================================

`timescale 1ns/1ps

module mbist_top_tb;

  localparam real PERIOD_NS    = 0.909;
  localparam int  READY_CYCLES = 40;
  localparam int  HOLD_CYCLES  = 8;

  localparam logic RST_N_START  = 1'b0;
  localparam logic TRST_N_START = 1'b0;
  localparam logic TREADY_START = 1'b1;

  `include "tb/neuquen_hje_ports.svh"
  `include "tap_access.svh"

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // ---------------------------------------------------------------- input hold
  // A beat is offered from HOLD_CYCLES after the instruction changes to
  // the end of the run, and none may be taken.
  bit offer        = 0;
  int hold_checked = 0;
  int taken        = 0;

  always @(posedge clk)
    if (offer) begin
      hold_checked++;
      if (s_axis_tready !== 1'b0)
        taken++;
    end

  // ---------------------------------------------------------------- run
  initial begin
    logic [19:0] expected;

    if (!$value$plusargs("expect_fail=%h", expected))
      $fatal(1, "no +expect_fail=HEX given");
    $display("expecting fail flags %05h", expected);

    // both resets low together, as at power-up
    repeat (4)
      @(negedge tck);
    trst_n = 1'b1;
    rst_n  = 1'b1;
    tap_idle();
    repeat (READY_CYCLES)
      @(posedge clk);
    report("ready_after_reset", s_axis_tready === 1'b1, $sformatf("s_axis_tready %b", s_axis_tready));

    load_instruction("mbist_run", IR_MBIST_RUN);
    repeat (HOLD_CYCLES)
      @(posedge clk);
    @(negedge clk);
    s_axis_tdata  = {8{32'h0BAD_BEA7}};
    s_axis_tvalid = 1'b1;
    offer         = 1;

    check_mbist_run(expected);
    report("mbist_input_held", hold_checked > 1000 && taken == 0,
           $sformatf("s_axis_tready high in %0d of %0d cycles", taken, hold_checked));

    // The held beat is withdrawn, because leaving MBIST_RUN resets the core.
    @(negedge clk);
    offer         = 0;
    s_axis_tvalid = 1'b0;
    leave_test_mode("mbist_exit", 0);
    finish_bench();
  end

endmodule
