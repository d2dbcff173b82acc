// ======================================================================
// hje_tap.sv : IEEE 1149.1 test access port
// ======================================================================

module hje_tap
  import hje_pkg::*;
(
  input  logic                tck,
  input  logic                trst_n,
  input  logic                rst_n,
  input  logic                tms,
  input  logic                tdi,
  output logic                tdo,
  input  logic                mbist_done,
  input  logic [MEMORIES-1:0] mbist_fail,
  output logic                test_mode,
  output logic                mbist_request,
  output logic                core_reset_request
);

  // ---------------------------------------------------------------- codes
  localparam logic [3:0] IR_IDCODE    = 4'h1;
  localparam logic [3:0] IR_SCAN_MODE = 4'h4;
  localparam logic [3:0] IR_MBIST_RUN = 4'h5;
  localparam logic [3:0] IR_CAPTURE   = 4'b0001;

  localparam logic [31:0] IDCODE_VALUE = 32'h24A4_5001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE    = 4'hC,
    SELECT_DR_SCAN   = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR_SCAN   = 4'h4,
    CAPTURE_IR       = 4'hE,
    SHIFT_IR         = 4'hA,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hB,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hD
  } tap_state_t;

  // ---------------------------------------------------------------- state machine
  tap_state_t state;
  tap_state_t state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET : state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE    : state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_DR_SCAN   : state_next = tms ? SELECT_IR_SCAN   : CAPTURE_DR;
      CAPTURE_DR       : state_next = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR         : state_next = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR         : state_next = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR         : state_next = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR         : state_next = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR        : state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_IR_SCAN   : state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR       : state_next = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR         : state_next = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR         : state_next = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR         : state_next = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR         : state_next = tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR        : state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      default          : state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= state_next;
  end

  // ---------------------------------------------------------------- instruction register
  logic [3:0] ir_shift;
  logic       idcode_selected;
  logic       scan_mode_selected;
  logic       mbist_run_selected;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      ir_shift <= IR_CAPTURE;
    else if (state == CAPTURE_IR)
      ir_shift <= IR_CAPTURE;
    else if (state == SHIFT_IR)
      ir_shift <= {tdi, ir_shift[3:1]};
  end

  // The instruction is held decoded, one flop per code, and updated on
  // the falling edge as the standard requires. The clk side thus never
  // sees a decode glitch while the instruction changes.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      idcode_selected    <= 1'b1;
      scan_mode_selected <= 1'b0;
      mbist_run_selected <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      idcode_selected    <= 1'b1;
      scan_mode_selected <= 1'b0;
      mbist_run_selected <= 1'b0;
    end else if (state == UPDATE_IR) begin
      idcode_selected    <= (ir_shift == IR_IDCODE);
      scan_mode_selected <= (ir_shift == IR_SCAN_MODE);
      mbist_run_selected <= (ir_shift == IR_MBIST_RUN);
    end
  end

  // ---------------------------------------------------------------- core reset on leaving a test mode
  // Each test mode is recorded on its own, so that a move from one test
  // instruction to the other leaves a mode too. A record is cleared only
  // while rst_n and trst_n are both low: trst_n alone must leave it set,
  // because leaving a test mode by trst_n still has to request a core
  // reset until the next rising tck edge. The request can be a few
  // picoseconds long after trst_n, so the reset synchronizer holds it.
  // At power-up both pins are low, so the core can leave reset before
  // tck runs.
  logic both_resets_n;
  logic scan_mode_active;
  logic mbist_run_active;

  assign both_resets_n = rst_n | trst_n;

  always_ff @(posedge tck or negedge both_resets_n) begin
    if (!both_resets_n) begin
      scan_mode_active <= 1'b0;
      mbist_run_active <= 1'b0;
    end else begin
      scan_mode_active <= scan_mode_selected;
      mbist_run_active <= mbist_run_selected;
    end
  end

  assign core_reset_request = (scan_mode_active & ~scan_mode_selected) | (mbist_run_active & ~mbist_run_selected);

  // ---------------------------------------------------------------- MBIST status synchronizers
  logic [MEMORIES:0] mbist_status;

  hje_sync_bit u_done_sync (
    .clk      (tck),
    .async_in (mbist_done),
    .sync_out (mbist_status[0])
  );

  for (genvar i = 0; i < MEMORIES; i++) begin : g_fail_sync
    hje_sync_bit u_fail_sync (
      .clk      (tck),
      .async_in (mbist_fail[i]),
      .sync_out (mbist_status[i+1])
    );
  end

  // ---------------------------------------------------------------- data registers
  logic [31:0] idcode_register;
  logic [MEMORIES:0] mbist_register;
  logic        bypass_register;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      idcode_register <= IDCODE_VALUE;
      mbist_register  <= mbist_status;
      bypass_register <= 1'b0;
    end else if (state == SHIFT_DR) begin
      idcode_register <= {tdi, idcode_register[31:1]};
      mbist_register  <= {tdi, mbist_register[MEMORIES:1]};
      bypass_register <= tdi;
    end
  end

  // ---------------------------------------------------------------- test data out
  logic tdo_next;

  // tdo is driven only in the shift states and is 0 elsewhere, because
  // the data registers hold no defined value before their first capture.
  always_comb begin
    if (state == SHIFT_IR)
      tdo_next = ir_shift[0];
    else if (state != SHIFT_DR)
      tdo_next = 1'b0;
    else if (idcode_selected)
      tdo_next = idcode_register[0];
    else if (mbist_run_selected)
      tdo_next = mbist_register[0];
    else
      tdo_next = bypass_register;
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      tdo <= 1'b0;
    else
      tdo <= tdo_next;
  end

  // ---------------------------------------------------------------- outputs
  hje_static_buf u_test_mode_buf (
    .a (scan_mode_selected),
    .y (test_mode)
  );

  assign mbist_request = mbist_run_selected;

endmodule
