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

  // ---------------------------------------------------------------- chain table
  int length   [CHAINS];
  bit inverted [CHAINS];
  int longest  = 0;
  int cycles;

  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k]))
        $fatal(1, "no +length%0d given", k);
      if (!$value$plusargs($sformatf("inverted%0d=%%d", k), inverted[k]))
        $fatal(1, "no +inverted%0d given", k);
      if (length[k] > longest)
        longest = length[k];
    end
    cycles = longest + 64;
  end

  // ---------------------------------------------------------------- clock
  always #(PERIOD_NS / 2.0) clk = ~clk;

  // ---------------------------------------------------------------- pattern
  // A 16-bit LFSR per chain, so that a chain that is one flop too long
  // or too short, or swapped with another, shows as a mismatch.
  logic [15:0] state [CHAINS];
  logic        sent  [CHAINS][$];

  function automatic logic [15:0] lfsr_next(logic [15:0] value);
    return {value[14:0], value[15] ^ value[13] ^ value[12] ^ value[10]};
  endfunction

  // ---------------------------------------------------------------- shift
  int checked    [CHAINS];
  int mismatches [CHAINS];
  int unknown    [CHAINS];
  int failures   = 0;

  initial begin
    logic expected;

    for (int k = 0; k < CHAINS; k++) begin
      state[k]      = 16'hACE1 ^ 16'(k * 16'h1F35);
      checked[k]    = 0;
      mismatches[k] = 0;
      unknown[k]    = 0;
    end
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

    // Bits change while the clock is low, and scan_out is sampled then
    // too, because the lockup latch at each chain's end is open.
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = state[k][0];
        sent[k].push_back(state[k][0]);
        state[k] = lfsr_next(state[k]);
      end

      @(posedge clk);
      @(negedge clk);
      #1;
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle < length[k])
          continue;
        expected = sent[k][cycle - length[k]] ^ inverted[k];
        checked[k]++;
        if ($isunknown(scan_out[k]))
          unknown[k]++;
        else if (scan_out[k] !== expected)
          mismatches[k]++;
      end
    end

    for (int k = 0; k < CHAINS; k++) begin
      $display("CHAIN %0d length %0d inverted %0d checked %0d mismatches %0d unknown %0d",
               k, length[k], inverted[k], checked[k], mismatches[k], unknown[k]);
      if (checked[k] == 0 || mismatches[k] != 0 || unknown[k] != 0)
        failures++;
    end
    if (failures == 0)
      $display("SCAN PASS %0d chains", CHAINS);
    else begin
      $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
      $error("%0d scan chains shift wrongly", failures);
    end
    $finish;
  end

endmodule
