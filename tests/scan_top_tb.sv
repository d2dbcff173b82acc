// ======================================================================
// scan_top_tb.sv : scan shift through the top's 32 chains
// ======================================================================

`timescale 1ns/1ps

module scan_top_tb;

  localparam int         CHAINS       = 32;
  localparam int         PERIOD_NS    = 10;
  localparam logic [3:0] IR_SCAN_MODE = 4'h4;

  logic          clk           = 1'b0;
  logic          rst_n         = 1'b0;
  logic [255:0]  s_axis_tdata  = '0;
  logic          s_axis_tvalid = 1'b0;
  logic          s_axis_tready;
  logic          s_axis_tlast  = 1'b0;
  logic          s_axis_tuser  = 1'b0;
  logic [255:0]  m_axis_tdata;
  logic [31:0]   m_axis_tkeep;
  logic          m_axis_tvalid;
  logic          m_axis_tready = 1'b1;
  logic          m_axis_tlast;
  logic [1:0]    m_axis_tuser;
  logic          tck           = 1'b0;
  logic          tms           = 1'b1;
  logic          tdi           = 1'b0;
  logic          tdo;
  logic          trst_n        = 1'b0;
  logic          scan_en       = 1'b0;
  logic [31:0]   scan_in       = '0;
  logic [31:0]   scan_out;

  neuquen_hje dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .trst_n        (trst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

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
