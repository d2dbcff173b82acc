// ======================================================================
// scan_chain_check.svh : shift and compare through every scan chain
// ======================================================================

// Included in a scan bench's module, which declares CHAINS, PERIOD_NS,
// clk, scan_in and scan_out, and calls check_chains once the chains
// shift.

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
  // A bench that also runs at speed changes clock_period_ns between its
  // phases, on a falling edge.
  real clock_period_ns = PERIOD_NS;

  always #(clock_period_ns / 2.0) clk = ~clk;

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

  task automatic check_chains();
    logic expected;

      for (int k = 0; k < CHAINS; k++) begin
        state[k]      = 16'hACE1 ^ 16'(k * 16'h1F35);
        checked[k]    = 0;
        mismatches[k] = 0;
        unknown[k]    = 0;
      end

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
  endtask
