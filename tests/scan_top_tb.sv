// ======================================================================
// scan_top_tb.sv : scan shift through the top's 32 chains
// ======================================================================

`timescale 1ns/1ps

module scan_top_tb;

  localparam int         CHAINS       = 32;
  localparam int         PERIOD_NS    = 10;
  localparam logic [3:0] IR_SCAN_MODE = 4'h4;

  localparam logic       RST_N_START  = 1'b0;
  localparam logic       TRST_N_START = 1'b0;
  localparam logic       TREADY_START = 1'b1;

  `include "tb/neuquen_hje_ports.svh"

  // ---------------------------------------------------------------- TAP
  always #20 tck = ~tck;

  task automatic tap_step(bit tms_value, bit tdi_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
  endtask

  // Run-Test/Idle to Update-IR and back, code shifted LSB first
  task automatic tap_instruction(logic [3:0] code);
    tap_step(1, 0);
    tap_step(1, 0);
    tap_step(0, 0);
    tap_step(0, 0);
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, code[i]);
    tap_step(1, 0);
    tap_step(0, 0);
  endtask

  `include "scan_chain_check.svh"

  initial begin
    // power-up with both resets low, then SCAN_MODE
    repeat (4)
      @(negedge tck);
    trst_n = 1'b1;
    rst_n  = 1'b1;
    tap_step(0, 0);
    tap_instruction(IR_SCAN_MODE);
    repeat (8)
      @(negedge clk);

    scan_en = 1'b1;
    @(negedge clk);

    check_chains();
    $finish;
  end

endmodule
