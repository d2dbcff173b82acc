// ======================================================================
// table_partition.sv : one hash table partition with four way banks
// ======================================================================

module table_partition
  import hje_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [LANES-1:0]              req_valid,
  input  logic [2*LANES-1:0]            req_op,
  input  logic [KEY_BITS*LANES-1:0]     req_key,
  input  logic [SET_BITS*LANES-1:0]     req_set,
  input  logic [ROW_BITS*LANES-1:0]     req_payload,
  input  logic                          req_wake,
  output logic                          req_credit,

  output logic                          rsp_valid,
  output logic [1:0]                    rsp_kind,
  output logic [WAYS-1:0]               rsp_hit,
  output logic [ROW_BITS-1:0]           rsp_payload,
  output logic [WAYS*ROW_BITS-1:0]      rsp_row,
  output logic                          rsp_wake,
  input  logic                          rsp_credit,

  input  logic                          mbist_select,
  input  logic                          mbist_start,
  output logic                          mbist_done,
  output logic [WAYS-1:0]               mbist_fail,

  input  logic                          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]                    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]                    scan_out
);

  // ---------------------------------------------------------------- sizes
  localparam int RESULT_ENTRIES = 8;
  localparam int FILL_BITS      = $clog2(RESULT_ENTRIES + 1);
  localparam int ENTRY_BITS     = KEY_BITS + ROW_BITS;

  logic gated_clk;
  logic clock_enable;

  // ---------------------------------------------------------------- request queue
  logic                head_valid;
  logic [1:0]          head_op;
  logic [KEY_BITS-1:0] head_key;
  logic [SET_BITS-1:0] head_set;
  logic [ROW_BITS-1:0] head_payload;
  logic                issue;
  logic                request_busy;

  hje_request_queue u_request_queue (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .in_valid     (req_valid),
    .in_op        (req_op),
    .in_key       (req_key),
    .in_set       (req_set),
    .in_payload   (req_payload),
    .issue        (issue),
    .head_valid   (head_valid),
    .head_op      (head_op),
    .head_key     (head_key),
    .head_set     (head_set),
    .head_payload (head_payload),
    .busy         (request_busy)
  );

  // ---------------------------------------------------------------- issue
  // Every request except an insert holds a result entry from issue
  // until its result is written or dropped.
  logic                 issue_valid;
  logic [1:0]           issue_op;
  logic [KEY_BITS-1:0]  issue_key;
  logic [SET_BITS-1:0]  issue_set;
  logic [ROW_BITS-1:0]  issue_payload;
  logic                 lookup_valid;
  logic [FILL_BITS-1:0] result_fill;
  logic [FILL_BITS-1:0] results_due;
  logic                 result_room;

  assign results_due = result_fill
                     + FILL_BITS'(issue_valid && issue_op != OP_INSERT)
                     + FILL_BITS'(lookup_valid);
  assign result_room = results_due < FILL_BITS'(RESULT_ENTRIES);
  assign issue       = head_valid && (head_op == OP_INSERT || result_room);

  always_ff @(posedge gated_clk) begin
    if (!rst_n)
      issue_valid <= 1'b0;
    else
      issue_valid <= issue;
  end

  assign req_credit = issue_valid;

  always_ff @(posedge gated_clk) begin
    issue_op      <= head_op;
    issue_key     <= head_key;
    issue_set     <= head_set;
    issue_payload <= head_payload;
  end

  // ---------------------------------------------------------------- way valid bits
  logic [WAYS-1:0] way_valid [SETS];
  logic [WAYS-1:0] set_valid;
  logic [WAYS-1:0] free_way;
  logic            lookup;
  logic            insert;
  logic            clear;
  logic            overflow;

  assign set_valid = way_valid[issue_set];
  assign free_way  = ~set_valid & (set_valid + 1'b1);
  assign lookup    = issue_valid && (issue_op == OP_PROBE || issue_op == OP_RUN);
  assign insert    = issue_valid && issue_op == OP_INSERT;
  assign clear     = issue_valid && issue_op == OP_MARKER && issue_payload[MARK_CLEAR];

  always_ff @(posedge gated_clk) begin
    if (!rst_n || clear) begin
      for (int s = 0; s < SETS; s++)
        way_valid[s] <= '0;
    end
    else if (insert) begin
      way_valid[issue_set] <= set_valid | free_way;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n || clear)
      overflow <= 1'b0;
    else if (insert && free_way == '0)
      overflow <= 1'b1;
  end

  // ---------------------------------------------------------------- way banks
  // An insert writes its bank in the cycle it issues, so a lookup of
  // the same set issued next cycle already reads the new entry.
  logic                  mbist_active;
  logic                  bist_en;
  logic                  bist_we;
  logic [SET_BITS-1:0]   bist_addr;
  logic [ENTRY_BITS-1:0] bist_wdata;
  logic [ENTRY_BITS-1:0] bist_rdata [WAYS];
  logic [ENTRY_BITS-1:0] bank_rdata [WAYS];
  logic [WAYS-1:0]       bank_en;
  logic [WAYS-1:0]       bank_we;
  logic [ENTRY_BITS-1:0] bank_wdata;

  assign bank_we    = insert ? free_way : '0;
  assign bank_en    = bank_we | {WAYS{lookup}};
  assign bank_wdata = {issue_payload, issue_key};

  hje_bank u_bank_0 (
    .clk         (gated_clk),
    .en          (bank_en[0]),
    .we          (bank_we[0]),
    .addr        (issue_set),
    .wdata       (bank_wdata),
    .rdata       (bank_rdata[0]),
    .bist_select (mbist_active),
    .bist_en     (bist_en),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_rdata  (bist_rdata[0])
  );

  hje_bank u_bank_1 (
    .clk         (gated_clk),
    .en          (bank_en[1]),
    .we          (bank_we[1]),
    .addr        (issue_set),
    .wdata       (bank_wdata),
    .rdata       (bank_rdata[1]),
    .bist_select (mbist_active),
    .bist_en     (bist_en),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_rdata  (bist_rdata[1])
  );

  hje_bank u_bank_2 (
    .clk         (gated_clk),
    .en          (bank_en[2]),
    .we          (bank_we[2]),
    .addr        (issue_set),
    .wdata       (bank_wdata),
    .rdata       (bank_rdata[2]),
    .bist_select (mbist_active),
    .bist_en     (bist_en),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_rdata  (bist_rdata[2])
  );

  hje_bank u_bank_3 (
    .clk         (gated_clk),
    .en          (bank_en[3]),
    .we          (bank_we[3]),
    .addr        (issue_set),
    .wdata       (bank_wdata),
    .rdata       (bank_rdata[3]),
    .bist_select (mbist_active),
    .bist_en     (bist_en),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_rdata  (bist_rdata[3])
  );

  // ---------------------------------------------------------------- lookup
  // Marker payloads take the overflow flag as it stands at issue, after
  // every earlier insert.
  logic [1:0]          lookup_op;
  logic [KEY_BITS-1:0] lookup_key;
  logic [ROW_BITS-1:0] lookup_payload;
  logic [WAYS-1:0]     lookup_ways;

  always_ff @(posedge gated_clk) begin
    if (!rst_n)
      lookup_valid <= 1'b0;
    else
      lookup_valid <= issue_valid && issue_op != OP_INSERT;
  end

  always_ff @(posedge gated_clk) begin
    lookup_op      <= issue_op;
    lookup_key     <= issue_key;
    lookup_ways    <= lookup ? set_valid : '0;
    lookup_payload <= issue_payload;
    if (issue_op == OP_MARKER)
      lookup_payload[MARK_OVERFLOW] <= issue_payload[MARK_OVERFLOW] | overflow;
  end

  // ---------------------------------------------------------------- compare
  logic [WAYS-1:0]          hit;
  logic [WAYS*ROW_BITS-1:0] hit_rows;
  logic [1:0]               result_kind;
  logic                     result_commit;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      hit[w]                           = lookup_ways[w] && bank_rdata[w][KEY_BITS-1:0] == lookup_key;
      hit_rows[ROW_BITS*w +: ROW_BITS] = bank_rdata[w][ENTRY_BITS-1:KEY_BITS];
    end
  end

  always_comb begin
    case (lookup_op)
      OP_RUN:    result_kind = RSP_RUN;
      OP_MARKER: result_kind = RSP_MARKER;
      default:   result_kind = RSP_PROBE;
    endcase
  end

  // Single probes that miss are dropped, runs and markers always return.
  assign result_commit = lookup_valid && (lookup_op != OP_PROBE || hit != '0);

  // ---------------------------------------------------------------- result queue
  logic result_busy;

  hje_result_queue #(
    .ENTRIES (RESULT_ENTRIES)
  ) u_result_queue (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .write         (lookup_valid),
    .commit        (result_commit),
    .write_kind    (result_kind),
    .write_hit     (hit),
    .write_payload (lookup_payload),
    .write_row     (hit_rows),
    .fill          (result_fill),
    .rsp_valid     (rsp_valid),
    .rsp_kind      (rsp_kind),
    .rsp_hit       (rsp_hit),
    .rsp_payload   (rsp_payload),
    .rsp_row       (rsp_row),
    .rsp_wake      (rsp_wake),
    .rsp_credit    (rsp_credit),
    .busy          (result_busy)
  );

  // ---------------------------------------------------------------- memory BIST
  logic bist_start;
  logic bist_done;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      mbist_active <= 1'b0;
      bist_start   <= 1'b0;
      mbist_done   <= 1'b0;
    end
    else begin
      mbist_active <= mbist_select;
      bist_start   <= mbist_select && mbist_start;
      mbist_done   <= mbist_select && bist_done;
    end
  end

  hje_mbist_engine #(
    .ADDR_BITS (SET_BITS),
    .DATA_BITS (ENTRY_BITS),
    .MEMS      (WAYS)
  ) u_mbist (
    .clk        (gated_clk),
    .rst_n      (rst_n),
    .start      (bist_start),
    .bist_en    (bist_en),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .bist_rdata ({bist_rdata[3], bist_rdata[2], bist_rdata[1], bist_rdata[0]}),
    .done       (bist_done),
    .fail       (mbist_fail)
  );

  // ---------------------------------------------------------------- clock gate
  // Credits still owed keep the clock running, so that every rsp_credit
  // pulse is caught, and a falling mbist_select still clears mbist_done.
  assign clock_enable = req_wake
                     || request_busy
                     || issue_valid
                     || lookup_valid
                     || result_busy
                     || !rst_n
                     || mbist_select
                     || mbist_active;

  hje_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ---------------------------------------------------------------- scan
  // Chains are stitched in layout.
  assign scan_out = '0;

  // ---------------------------------------------------------------- checks
  // Checks start at the first reset, because simulation from a random
  // start holds arbitrary state until then, and stop while scan shifts
  // until the next reset, because shifting fills the queues with chain
  // bits. The flag is not logic of the design: only the checks read it,
  // and synthesis drops it.
  bit checks_armed;

  initial checks_armed = 1'b0;

  always @(posedge clk)
    if (scan_en)
      checks_armed <= 1'b0;
    else if (!rst_n)
      checks_armed <= 1'b1;

  check_request_room : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    7'(u_request_queue.fill) + 7'(u_request_queue.arrivals) <= 7'(REQ_CREDITS))
    else $error("request queue overflow");

  check_request_issue : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    !u_request_queue.issue || u_request_queue.head_valid)
    else $error("issue from an empty request queue");

  check_result_credit : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    (!u_result_queue.send || u_result_queue.credits != 3'd0) &&
    (u_result_queue.credits <= 3'(RSP_CREDITS)) &&
    (!u_result_queue.credit_return || u_result_queue.credits != 3'(RSP_CREDITS)))
    else $error("result credits out of range");

  check_result_room : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    !u_result_queue.write || u_result_queue.fill < FILL_BITS'(RESULT_ENTRIES))
    else $error("result queue overflow");

endmodule
