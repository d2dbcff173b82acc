// ======================================================================
// tap_access.svh : TAP scans and result lines of the top's benches
// ======================================================================

// Included in a bench module after tb/neuquen_hje_ports.svh. The
// expected IDCODE can be changed with +idcode=HEX.

  // ---------------------------------------------------------------- codes
  localparam logic [3:0]  IR_IDCODE    = 4'h1;
  localparam logic [3:0]  IR_SCAN_MODE = 4'h4;
  localparam logic [3:0]  IR_MBIST_RUN = 4'h5;
  localparam logic [3:0]  IR_BYPASS    = 4'hF;
  localparam logic [3:0]  IR_CAPTURE   = 4'b0001;
  localparam int          MBIST_BITS   = 21;

  logic [31:0] idcode_expected = 32'h24A45001;

  initial
    void'($value$plusargs("idcode=%h", idcode_expected));

  // ---------------------------------------------------------------- results
  int results        = 0;
  int failed_results = 0;

  function automatic void report(string name, bit passed, string detail);
    results++;
    if (!passed)
      failed_results++;
    $display("RESULT %s %s %s", name, passed ? "PASS" : "FAIL", detail);
  endfunction

  function automatic void finish_bench();
    if (failed_results == 0)
      $display("BENCH PASS %0d results", results);
    else begin
      $display("BENCH FAIL %0d of %0d results", failed_results, results);
      $error("%0d of %0d results failed", failed_results, results);
    end
    $finish;
  endfunction

  // ---------------------------------------------------------------- clocks
  longint cycle = 0;

  always #20 tck = ~tck;

  always @(posedge clk)
    cycle++;

  // ---------------------------------------------------------------- scans
  // tms and tdi change on the falling edge, tdo is read at the rising one
  task automatic tap_step(bit tms_value, bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  // Test-Logic-Reset to Run-Test/Idle
  task automatic tap_idle();
    bit out;
    tap_step(0, 0, out);
  endtask

  task automatic tap_reset_tms();
    bit out;
    repeat (5)
      tap_step(1, 0, out);
    tap_idle();
  endtask

  // A test instruction that is left asks for a core reset from the change
  // of the decoded instruction to the next rising edge of tck. The two
  // cycle numbers are kept for the core reset check.
  localparam longint NEVER = 64'h4000_0000_0000_0000;

  longint request_from = NEVER;
  longint request_to   = NEVER;

  task automatic tap_reset_pin();
    @(negedge tck);
    trst_n       = 1'b0;
    tms          = 1'b1;
    request_from = cycle;
    @(posedge tck);
    request_to = cycle;
    @(negedge tck);
    trst_n = 1'b1;
    tap_idle();
  endtask

  // Run-Test/Idle to Run-Test/Idle. The decoded instruction changes on the
  // falling edge in Update-IR.
  task automatic tap_ir(logic [3:0] code, output logic [3:0] captured);
    bit out;
    tap_step(1, 0, out);
    tap_step(1, 0, out);
    tap_step(0, 0, out);
    tap_step(0, 0, out);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], out);
      captured[i] = out;
    end
    tap_step(1, 0, out);
    @(negedge tck);
    tms          = 1'b0;
    request_from = cycle;
    @(posedge tck);
    request_to = cycle;
  endtask

  task automatic tap_dr(int length, logic [63:0] data_in, output logic [63:0] data_out);
    bit out;
    data_out = '0;
    tap_step(1, 0, out);
    tap_step(0, 0, out);
    tap_step(0, 0, out);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], out);
      data_out[i] = out;
    end
    tap_step(1, 0, out);
    tap_step(0, 0, out);
  endtask

  // ---------------------------------------------------------------- checked scans
  task automatic load_instruction(string name, logic [3:0] code);
    logic [3:0] captured;
    tap_ir(code, captured);
    report($sformatf("capture_ir_%s", name), captured === IR_CAPTURE,
           $sformatf("Capture-IR shifted out %b", captured));
  endtask

  task automatic check_idcode(string name);
    logic [63:0] value;
    tap_dr(32, '0, value);
    report(name, value[31:0] === idcode_expected,
           $sformatf("read %h, expected %h", value[31:0], idcode_expected));
  endtask

  // one flop between tdi and tdo, capturing 0
  task automatic check_bypass(string name);
    logic [63:0] pattern;
    logic [63:0] value;
    pattern = 64'h1B5;
    tap_dr(9, pattern, value);
    report(name, value[8:0] === {pattern[7:0], 1'b0},
           $sformatf("shifted out %b for %b", value[8:0], pattern[8:0]));
  endtask

  task automatic mbist_poll(output logic done, output logic [19:0] fail_bits);
    logic [63:0] value;
    tap_dr(MBIST_BITS, '0, value);
    done      = value[0];
    fail_bits = value[20:1];
  endtask

  // A run takes about 2,600 cycles and a poll about 1,100, so done must
  // be set by the fourth poll; MBIST_POLLS leaves room.
  localparam int MBIST_POLLS = 8;

  task automatic check_mbist_run(logic [19:0] expected);
    logic        done;
    logic [19:0] fail_bits;
    int          polls;
    mbist_poll(done, fail_bits);
    report("mbist_busy", done === 1'b0, $sformatf("done %b at the first poll", done));
    polls = 1;
    while (done !== 1'b1 && polls < MBIST_POLLS) begin
      mbist_poll(done, fail_bits);
      polls++;
    end
    report("mbist_done", done === 1'b1,
           $sformatf("done %b after %0d polls, %0d cycles after the instruction", done, polls, cycle - request_from));
    report("mbist_fail_flags", done === 1'b1 && fail_bits === expected,
           $sformatf("flags %05h, expected %05h", fail_bits, expected));
  endtask

  // ---------------------------------------------------------------- core reset on leaving a test mode
  // The core enters and leaves reset three or four cycles after the
  // request. From RESET_ENTRY cycles after the request starts to two
  // cycles after it ends, s_axis_tready and m_axis_tvalid must be low,
  // and s_axis_tready must be high again READY_LIMIT cycles after it ends.
  localparam int RESET_ENTRY = 5;
  localparam int READY_LIMIT = 12;

  bit     watch_reset   = 0;
  int     reset_checked = 0;
  int     reset_wrong   = 0;
  longint ready_cycle   = -1;

  always @(posedge clk) begin
    if (watch_reset && cycle >= request_from + RESET_ENTRY && cycle <= request_to + 2) begin
      reset_checked++;
      if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)
        reset_wrong++;
    end
    if (watch_reset && cycle > request_to + 2 && ready_cycle < 0 && s_axis_tready === 1'b1)
      ready_cycle = cycle;
  end

  task automatic leave_test_mode(string name, bit by_pin);
    logic [3:0] captured;
    reset_checked = 0;
    reset_wrong   = 0;
    ready_cycle   = -1;
    request_from  = NEVER;
    request_to    = NEVER;
    watch_reset   = 1;
    if (by_pin)
      tap_reset_pin();
    else
      tap_ir(IR_BYPASS, captured);
    while (cycle <= request_to + READY_LIMIT + 4)
      @(posedge clk);
    watch_reset = 0;

    report($sformatf("%s_core_reset", name), reset_checked >= 10 && reset_wrong == 0,
           $sformatf("request for %0d cycles, ready or valid high in %0d of %0d cycles of reset",
                     request_to - request_from, reset_wrong, reset_checked));
    report($sformatf("%s_ready", name), ready_cycle >= 0 && ready_cycle - request_to <= READY_LIMIT,
           ready_cycle < 0 ? "s_axis_tready still low"
                           : $sformatf("s_axis_tready high %0d cycles after the request", ready_cycle - request_to));
  endtask
