// ======================================================================
// hje_mbist_ctrl.sv : top memory BIST sequencer
// ======================================================================

module hje_mbist_ctrl
  import hje_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                mbist_request,
  output logic                input_hold,
  output logic                input_hold_next,
  input  logic                front_settled,
  input  logic                emission_settled,
  input  logic [3:0]          rsp_wake,
  output logic                mbist_select,
  output logic                mbist_start,
  input  logic [3:0]          partition_done,
  input  logic [15:0]         partition_fail,
  output logic                context_bist_en,
  output logic                context_bist_we,
  output logic [6:0]          context_bist_addr,
  output logic [63:0]         context_bist_wdata,
  input  logic [127:0]        context_bist_rdata,
  output logic                outbuf_bist_en,
  output logic                outbuf_bist_we,
  output logic [5:0]          outbuf_bist_addr,
  output logic [255:0]        outbuf_bist_wdata,
  input  logic [511:0]        outbuf_bist_rdata,
  output logic                mbist_done,
  output logic [MEMORIES-1:0] mbist_fail
);

  // ---------------------------------------------------------------- request from the TAP
  logic requested;

  hje_sync_bit u_request_sync (
    .clk      (clk),
    .async_in (mbist_request),
    .sync_out (requested)
  );

  // The hold is registered once more, so that the input port can see
  // its next value and drop s_axis_tready from a flop in the same cycle.
  logic hold;

  always_ff @(posedge clk) begin
    hold <= requested;
  end

  assign input_hold      = hold;
  assign input_hold_next = requested;

  // ---------------------------------------------------------------- drain
  // Request credits return as a request leaves a partition's queue,
  // before its result exists. The core therefore counts as drained only
  // after a quiet spell longer than the partition pipeline. Work that
  // only more input can finish (an open run, a split item) is settled:
  // the hold keeps that input out, and the core reset after the test
  // drops it.
  localparam int QUIET_BITS = 4;

  logic                  quiet;
  logic [QUIET_BITS-1:0] quiet_count;
  logic                  drained;

  assign quiet   = front_settled && emission_settled && (rsp_wake == 4'b0000);
  assign drained = &quiet_count;

  always_ff @(posedge clk) begin
    if (!rst_n || !hold || !quiet)
      quiet_count <= '0;
    else if (!drained)
      quiet_count <= quiet_count + 1'b1;
  end

  // ---------------------------------------------------------------- select and start
  logic selected;
  logic selected_before;
  logic start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      selected        <= 1'b0;
      selected_before <= 1'b0;
      start           <= 1'b0;
    end else begin
      selected        <= hold && (selected || drained);
      selected_before <= selected;
      start           <= selected && !selected_before;
    end
  end

  hje_static_buf u_mbist_select_buf (
    .a (selected),
    .y (mbist_select)
  );

  assign mbist_start = start;

  // ---------------------------------------------------------------- engines
  logic       context_done;
  logic [1:0] context_fail;
  logic       outbuf_done;
  logic [1:0] outbuf_fail;

  hje_mbist_engine #(
    .ADDR_BITS (7),
    .DATA_BITS (64),
    .MEMS      (2)
  ) u_context_engine (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start),
    .bist_en    (context_bist_en),
    .bist_we    (context_bist_we),
    .bist_addr  (context_bist_addr),
    .bist_wdata (context_bist_wdata),
    .bist_rdata (context_bist_rdata),
    .done       (context_done),
    .fail       (context_fail)
  );

  hje_mbist_engine #(
    .ADDR_BITS (6),
    .DATA_BITS (256),
    .MEMS      (2)
  ) u_outbuf_engine (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start),
    .bist_en    (outbuf_bist_en),
    .bist_we    (outbuf_bist_we),
    .bist_addr  (outbuf_bist_addr),
    .bist_wdata (outbuf_bist_wdata),
    .bist_rdata (outbuf_bist_rdata),
    .done       (outbuf_done),
    .fail       (outbuf_fail)
  );

  // ---------------------------------------------------------------- status
  // The TAP samples these bits through separate synchronizers. done is
  // raised two cycles after the last fail flag can change, so a capture
  // never shows done with a fail flag still missing.
  logic       all_done;
  logic [1:0] done_delay;

  assign all_done = (partition_done == 4'b1111) && context_done && outbuf_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_fail <= '0;
      done_delay <= '0;
      mbist_done <= 1'b0;
    end else begin
      mbist_fail <= {outbuf_fail, context_fail, partition_fail};
      done_delay <= {done_delay[0], all_done};
      mbist_done <= done_delay[1];
    end
  end

endmodule
