// ======================================================================
// hje_emit_lane.sv : result buffer and run expansion of one partition
// ======================================================================

module hje_emit_lane
  import hje_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         rsp_valid,
  input  logic [1:0]   rsp_kind,
  input  logic [3:0]   rsp_hit,
  input  logic [31:0]  rsp_payload,
  input  logic [127:0] rsp_row,
  output logic         rsp_credit,

  output logic         context_request,
  output logic         context_memory,
  output logic [6:0]   context_word,
  input  logic         context_grant,
  input  logic [127:0] context_data,

  output logic         free_request,
  output logic [7:0]   free_tag,
  input  logic         free_grant,

  output logic [3:0]   offer,
  output logic [2:0]   offer_count,
  output logic [31:0]  probe_row,
  output logic [127:0] build_row,
  input  logic [3:0]   take,

  output logic         marker_held,
  output logic [3:0]   marker_flags,
  input  logic         marker_take,

  output logic         busy
);

  typedef struct packed {
    logic [1:0]   kind;
    logic [3:0]   hit;
    logic [31:0]  payload;
    logic [127:0] row;
  } result_t;

  localparam logic [2:0] LAST_SLOT = 3'(RSP_CREDITS - 1);

  // ==================================================================
  // Input register
  // ==================================================================

  logic    in_valid;
  result_t in_result;

  always_ff @(posedge clk)
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= rsp_valid;

  always_ff @(posedge clk)
    if (rsp_valid)
      in_result <= {rsp_kind, rsp_hit, rsp_payload, rsp_row};

  // ==================================================================
  // Receive buffer
  // ==================================================================

  result_t    slot [RSP_CREDITS];
  logic [2:0] fill;
  logic [2:0] read_index;
  logic [2:0] write_index;
  logic       through;
  logic       head_valid;
  result_t    head;
  result_t    oldest;
  logic       head_run;
  logic       head_go;
  logic       push;
  logic       pull;

  // An empty buffer passes the input register straight to its head.
  assign through    = (fill == 3'd0);
  assign head_valid = in_valid | ~through;
  assign head       = through ? in_result : oldest;
  assign head_run   = (head.kind == RSP_RUN);
  assign push       = in_valid & ~(through & head_go);
  assign pull       = head_go & ~through;

  always_ff @(posedge clk)
    if (!rst_n) begin
      fill        <= '0;
      read_index  <= '0;
      write_index <= '0;
    end else begin
      fill <= fill + {2'b0, push} - {2'b0, pull};
      if (push)
        write_index <= (write_index == LAST_SLOT) ? 3'd0 : write_index + 3'd1;
      if (pull)
        read_index <= (read_index == LAST_SLOT) ? 3'd0 : read_index + 3'd1;
    end

  always_ff @(posedge clk)
    if (push)
      slot[write_index] <= in_result;

  always_comb begin
    oldest = '0;
    for (int i = 0; i < RSP_CREDITS; i++)
      if (read_index == 3'(i))
        oldest = slot[i];
  end

  always_ff @(posedge clk)
    if (!rst_n)
      rsp_credit <= 1'b0;
    else
      rsp_credit <= head_go;

  // ==================================================================
  // Staging, two entries, context word arrives here
  // ==================================================================

  logic [1:0]  stage_valid;
  logic [1:0]  stage_wait;
  result_t     stage_result  [2];
  logic [63:0] stage_context [2];
  logic [63:0] settled       [2];
  logic        stage_room;
  logic        stage_pop;
  logic        write_low;
  logic        write_high;
  logic        wait_memory;
  logic [63:0] live_context;
  logic        reread_request;

  assign stage_room   = ~stage_valid[1];
  assign live_context = wait_memory ? context_data[127:64] : context_data[63:0];
  assign settled[0]   = stage_wait[0] ? live_context : stage_context[0];
  assign settled[1]   = stage_wait[1] ? live_context : stage_context[1];

  // head request
  assign head_go = head_valid & stage_room & (~head_run | (context_grant & ~reread_request));

  assign write_low  = head_go & (stage_pop | ~stage_valid[0]);
  assign write_high = head_go & ~stage_pop & stage_valid[0];

  always_ff @(posedge clk)
    if (!rst_n) begin
      stage_valid <= '0;
      stage_wait  <= '0;
    end else begin
      stage_valid[0] <= (stage_pop ? stage_valid[1] : stage_valid[0]) | head_go;
      stage_valid[1] <= ~stage_pop & (stage_valid[1] | write_high);
      stage_wait[0]  <= write_low & head_run;
      stage_wait[1]  <= write_high & head_run;
    end

  always_ff @(posedge clk) begin
    if (write_low) begin
      stage_result[0]  <= head;
      stage_context[0] <= settled[0];
    end else if (stage_pop) begin
      stage_result[0]  <= stage_result[1];
      stage_context[0] <= settled[1];
    end else begin
      stage_context[0] <= settled[0];
    end

    if (write_high)
      stage_result[1] <= head;
    stage_context[1] <= settled[1];
  end

  always_ff @(posedge clk)
    if (context_grant)
      wait_memory <= context_memory;

  // ==================================================================
  // Active result and run expansion
  // ==================================================================

  logic         active_valid;
  logic [1:0]   active_kind;
  logic [3:0]   active_hit;
  logic [3:0]   active_offer;
  logic [2:0]   active_count;
  logic [31:0]  active_row;
  logic [127:0] active_build;
  logic [7:0]   active_tag;
  logic [30:0]  expanded;
  logic [30:0]  remaining;
  logic [30:0]  counted;
  logic         none_left;
  logic         one_left;
  logic         closed;
  logic         reread_wait;
  logic         refresh;
  logic         settle;
  logic         free_pending;

  logic         is_probe;
  logic         is_run;
  logic         is_marker;
  logic         has_hits;
  logic         pending;
  logic         last_row;
  logic         cleared;
  logic         advance;
  logic         finish_run;
  logic         retire;
  logic         active_load;

  function automatic logic [2:0] ones(input logic [3:0] bits);
    ones = {2'b0, bits[0]} + {2'b0, bits[1]} + {2'b0, bits[2]} + {2'b0, bits[3]};
  endfunction

  assign is_probe  = (active_kind == RSP_PROBE);
  assign is_run    = (active_kind == RSP_RUN);
  assign is_marker = (active_kind == RSP_MARKER);

  // A run that missed every way has no rows to expand. The row limit
  // flags are kept in flops, ahead of the slot decision.
  assign has_hits = (active_hit != 4'd0);
  assign pending  = has_hits & ~none_left;
  assign last_row = closed & one_left;

  // slot decision
  assign cleared    = ((active_offer & ~take) == 4'd0);
  assign advance    = active_valid & is_run & pending & cleared;
  assign finish_run = is_run & ~free_pending & ~reread_wait & ~refresh & ~settle &
                      ((advance & last_row) | (~pending & closed));
  assign retire     = active_valid & ((is_probe & cleared) | finish_run | (is_marker & marker_take));

  assign active_load = stage_valid[0] & (~active_valid | retire);
  assign stage_pop   = active_load;

  assign reread_request = active_valid & is_run & ~pending & ~closed & ~reread_wait & ~refresh & ~settle;

  // load values
  logic        load_run;
  logic [30:0] load_counted;
  logic [3:0]  load_offer;

  assign load_run     = (stage_result[0].kind == RSP_RUN);
  assign load_counted = settled[0][62:32];
  assign load_offer   = (stage_result[0].kind == RSP_PROBE)  ? stage_result[0].hit :
                        (load_run & (load_counted != 31'd0)) ? stage_result[0].hit :
                                                               4'd0;

  // A re-read word is stored in its first cycle, the rows left follow in
  // the second and the limit flags in the third, to keep the arithmetic
  // off the late context data and off the slot decision.
  logic settle_offer;

  assign settle_offer = has_hits & (remaining != 31'd0);

  always_ff @(posedge clk)
    if (!rst_n) begin
      active_valid <= 1'b0;
      active_offer <= '0;
      active_count <= '0;
      reread_wait  <= 1'b0;
      refresh      <= 1'b0;
      settle       <= 1'b0;
      free_pending <= 1'b0;
    end else begin
      if (active_load)
        active_valid <= 1'b1;
      else if (retire)
        active_valid <= 1'b0;

      if (active_load) begin
        active_offer <= load_offer;
        active_count <= ones(load_offer);
      end else if (retire) begin
        active_offer <= '0;
        active_count <= '0;
      end else if (settle) begin
        active_offer <= settle_offer ? active_hit : 4'd0;
        active_count <= settle_offer ? ones(active_hit) : 3'd0;
      end else if (advance) begin
        active_offer <= one_left ? 4'd0 : active_hit;
        active_count <= one_left ? 3'd0 : ones(active_hit);
      end else begin
        active_offer <= active_offer & ~take;
        active_count <= ones(active_offer & ~take);
      end

      reread_wait <= reread_request & context_grant;
      refresh     <= reread_wait;
      settle      <= refresh;

      if (free_pending)
        free_pending <= ~free_grant;
      else
        free_pending <= active_valid & finish_run;
    end

  always_ff @(posedge clk)
    if (active_load) begin
      active_kind  <= stage_result[0].kind;
      active_hit   <= stage_result[0].hit;
      active_build <= stage_result[0].row;
      active_tag   <= stage_result[0].payload[7:0];
      active_row   <= load_run ? settled[0][31:0] : stage_result[0].payload;
      expanded     <= '0;
      remaining    <= load_counted;
      none_left    <= (load_counted == 31'd0);
      one_left     <= (load_counted == 31'd1);
      closed       <= settled[0][63];
    end else if (reread_wait) begin
      counted      <= live_context[62:32];
      closed       <= live_context[63];
    end else if (refresh) begin
      remaining    <= counted - expanded;
    end else if (settle) begin
      none_left    <= (remaining == 31'd0);
      one_left     <= (remaining == 31'd1);
    end else if (advance) begin
      active_row   <= active_row + 32'd1;
      expanded     <= expanded + 31'd1;
      remaining    <= remaining - 31'd1;
      none_left    <= one_left;
      one_left     <= (remaining == 31'd2);
    end

  always_ff @(posedge clk)
    if (active_valid & finish_run)
      free_tag <= active_tag;

  // ==================================================================
  // Outputs
  // ==================================================================

  assign context_request = reread_request | (head_valid & head_run & stage_room);
  assign context_memory  = reread_request ? active_tag[0]   : head.payload[0];
  assign context_word    = reread_request ? active_tag[7:1] : head.payload[7:1];

  assign free_request = free_pending;

  assign offer       = active_offer;
  assign offer_count = active_count;
  assign probe_row   = active_row;
  assign build_row   = active_build;

  assign marker_held  = active_valid & is_marker;
  assign marker_flags = active_row[3:0];

  assign busy = in_valid | ~through | (stage_valid != 2'd0) | active_valid | free_pending | rsp_credit;

  // ==================================================================
  // Checks
  // ==================================================================

  receive_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(push && fill == 3'(RSP_CREDITS)));

endmodule
