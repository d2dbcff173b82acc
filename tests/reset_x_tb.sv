// ======================================================================
// reset_x_tb.sv : control outputs known after reset
// ======================================================================

`timescale 1ns/1ps

module reset_x_tb;

  localparam real PERIOD_NS    = 0.909;
  localparam int  RESET_CYCLES = 8;
  localparam int  SETTLE       = 16;

  logic          clk           = 1'b0;
  logic          rst_n         = 1'b1;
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
  logic          trst_n        = 1'b1;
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
