// ======================================================================
// hje_result_queue.sv : partition result queue and response port
// ======================================================================

module hje_result_queue
  import hje_pkg::*;
#(
  parameter int ENTRIES = 8
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          write,
  input  logic                          commit,
  input  logic [1:0]                    write_kind,
  input  logic [WAYS-1:0]               write_hit,
  input  logic [ROW_BITS-1:0]           write_payload,
  input  logic [WAYS*ROW_BITS-1:0]      write_row,
  output logic [$clog2(ENTRIES+1)-1:0]  fill,

  output logic                          rsp_valid,
  output logic [1:0]                    rsp_kind,
  output logic [WAYS-1:0]               rsp_hit,
  output logic [ROW_BITS-1:0]           rsp_payload,
  output logic [WAYS*ROW_BITS-1:0]      rsp_row,
  output logic                          rsp_wake,
  input  logic                          rsp_credit,

  output logic                          busy
);

  // ---------------------------------------------------------------- sizes
  localparam int POINTER    = $clog2(ENTRIES);
  localparam int FILL_BITS  = $clog2(ENTRIES + 1);
  localparam int ENTRY_BITS = 2 + WAYS + ROW_BITS + WAYS * ROW_BITS;

  localparam logic [2:0] CREDITS_FULL = 3'(RSP_CREDITS);

  // ---------------------------------------------------------------- storage
  // A completed lookup is written to the tail at once, and its commit
  // counts it a cycle later. This keeps the hit compare off the data
  // write enables and the pointers.
  logic [ENTRY_BITS-1:0] storage [ENTRIES];
  logic [POINTER-1:0]    write_pointer;
  logic [POINTER-1:0]    read_pointer;
  logic [POINTER-1:0]    tail;
  logic [FILL_BITS-1:0]  stored;
  logic                  pending;
  logic                  send;

  assign tail = write_pointer + POINTER'(pending);
  assign fill = stored + FILL_BITS'(pending);

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++)
      if (write && tail == POINTER'(e))
        storage[e] <= {write_kind, write_hit, write_payload, write_row};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending       <= 1'b0;
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
    end
    else begin
      pending       <= commit;
      write_pointer <= tail;
      read_pointer  <= read_pointer + POINTER'(send);
      stored        <= fill - FILL_BITS'(send);
    end
  end

  // ---------------------------------------------------------------- result credits
  logic       credit_return;
  logic [2:0] credits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      credits       <= CREDITS_FULL;
    end
    else begin
      credit_return <= rsp_credit;
      credits       <= credits + 3'(credit_return) - 3'(send);
    end
  end

  assign send = (stored != '0) && (credits != '0);

  // ---------------------------------------------------------------- response register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_wake  <= 1'b0;
    end
    else begin
      rsp_valid <= send;
      rsp_wake  <= send || (fill - FILL_BITS'(send) != '0);
    end
  end

  always_ff @(posedge clk) begin
    {rsp_kind, rsp_hit, rsp_payload, rsp_row} <= storage[read_pointer];
  end

  assign busy = (fill != '0) || rsp_valid || rsp_wake || (credits != CREDITS_FULL);

  // The queue's checks stand in table_partition, where scan mode is seen.

endmodule
