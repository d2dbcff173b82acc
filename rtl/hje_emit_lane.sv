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
  input  logic [1:0]   context_none,
  input  logic [1:0]   context_one,

  output logic         free_request,
  output logic [7:0]   free_tag,
  input  logic         free_grant,

  output logic [3:0]   offer,
  output logic [3:0]   offer_level,
  output logic [31:0]  probe_row,
  output logic [127:0] build_row,
  input  logic [3:0]   take,
  input  logic         cleared,
  input  logic [3:0]   level_left,

  output logic         marker_held,
  output logic [3:0]   marker_flags,
  input  logic         marker_take,

  output logic         busy,
  output logic         settled
);

  typedef struct packed {
    logic [1:0]   kind;
    logic [3:0]   hit;
    logic [31:0]  payload;
    logic [127:0] row;
  } result_t;

  localparam int         ENTRIES    = RSP_CREDITS;
  localparam logic [2:0] LAST_ENTRY = 3'(ENTRIES - 1);

  // ==================================================================
  // Receive buffer
  // ==================================================================

  // Each result is written once, straight from the pins, and stays in
  // its entry until the active register loads it. The credit goes back
  // at that load, so the buffer never holds more than RSP_CREDITS.
  result_t    entry [ENTRIES];
  logic [2:0] write_index;
  logic [2:0] head_index;
  logic [2:0] read_index;
  logic [2:0] fill;
  logic [1:0] staged;
  logic       head_valid;
  logic [1:0] head_kind;
  logic [7:0] head_tag;
  logic       head_run;
  logic       head_go;
  logic       stage_room;
  logic       active_load;
  result_t    loaded;

  function automatic logic [2:0] next_index(input logic [2:0] index);
    next_index = (index == LAST_ENTRY) ? 3'd0 : index + 3'd1;
  endfunction

  always_ff @(posedge clk)
    for (int i = 0; i < ENTRIES; i++)
      if (rsp_valid && write_index == 3'(i))
        entry[i] <= {rsp_kind, rsp_hit, rsp_payload, rsp_row};

  always_comb begin
    head_kind = '0;
    head_tag  = '0;
    loaded    = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (head_index == 3'(i)) begin
        head_kind = entry[i].kind;
        head_tag  = entry[i].payload[7:0];
      end
      if (read_index == 3'(i))
        loaded = entry[i];
    end
  end

  // Entries between the read and head indices are staged: their context
  // word has been read, or they need none.
  assign head_valid = (fill > {1'b0, staged});
  assign head_run   = (head_kind == RSP_RUN);
  assign stage_room = (staged != 2'd2);

  // counts for both outcomes of the late load decision
  logic [2:0] fill_if_load;
  logic [2:0] fill_if_hold;
  logic [1:0] staged_if_load;
  logic [1:0] staged_if_hold;

  assign fill_if_hold   = fill + 3'(rsp_valid);
  assign fill_if_load   = fill_if_hold - 3'd1;
  assign staged_if_hold = staged + 2'(head_go);
  assign staged_if_load = staged_if_hold - 2'd1;

  always_ff @(posedge clk)
    if (!rst_n) begin
      write_index <= '0;
      head_index  <= '0;
      read_index  <= '0;
      fill        <= '0;
      staged      <= '0;
      rsp_credit  <= 1'b0;
    end else begin
      if (rsp_valid)
        write_index <= next_index(write_index);
      if (head_go)
        head_index <= next_index(head_index);
      if (active_load)
        read_index <= next_index(read_index);
      fill       <= active_load ? fill_if_load   : fill_if_hold;
      staged     <= active_load ? staged_if_load : staged_if_hold;
      rsp_credit <= active_load;
    end

  // ==================================================================
  // Context words of staged runs
  // ==================================================================

  // Two staged runs alternate between two held words. A word is used
  // straight from the memory in the cycle it arrives.
  logic [63:0] held      [2];
  logic [1:0]  held_none;
  logic [1:0]  held_one;
  logic        push_slot;
  logic        pop_slot;
  logic        stage_wait;
  logic        wait_slot;
  logic        wait_memory;
  logic [63:0] live_context;
  logic        live_none;
  logic        live_one;
  logic        load_live;
  logic [63:0] load_context;
  logic        load_none;
  logic        load_one;
  logic        reread_request;

  // Row counts of zero and one come flagged with the words, so that no
  // decision waits for a wide compare.
  assign live_context = wait_memory ? context_data[127:64] : context_data[63:0];
  assign live_none    = wait_memory ? context_none[1] : context_none[0];
  assign live_one     = wait_memory ? context_one[1]  : context_one[0];
  assign load_live    = stage_wait & (wait_slot == pop_slot);
  assign load_context = load_live ? live_context : held[pop_slot];
  assign load_none    = load_live ? live_none : held_none[pop_slot];
  assign load_one     = load_live ? live_one  : held_one[pop_slot];

  assign head_go = head_valid & stage_room & (~head_run | (context_grant & ~reread_request));

  always_ff @(posedge clk)
    if (!rst_n) begin
      push_slot  <= 1'b0;
      pop_slot   <= 1'b0;
      stage_wait <= 1'b0;
    end else begin
      if (head_go)
        push_slot <= ~push_slot;
      if (active_load)
        pop_slot <= ~pop_slot;
      stage_wait <= head_go & head_run;
    end

  always_ff @(posedge clk) begin
    if (head_go)
      wait_slot <= push_slot;
    if (context_grant)
      wait_memory <= context_memory;
  end

  always_ff @(posedge clk)
    for (int s = 0; s < 2; s++)
      if (stage_wait && wait_slot == 1'(s)) begin
        held[s]      <= live_context;
        held_none[s] <= live_none;
        held_one[s]  <= live_one;
      end

  // ==================================================================
  // Active result and run expansion
  // ==================================================================

  logic         active_valid;
  logic [1:0]   active_kind;
  logic [3:0]   active_hit;
  logic [3:0]   active_offer;
  logic [3:0]   active_level;
  logic [31:0]  active_row;
  logic [127:0] active_build;
  logic [7:0]   active_tag;
  logic [30:0]  emitted;
  logic [30:0]  counted;
  logic [2:0]   row_full;
  logic [2:0]   emitted_full;
  logic         rows_none;
  logic         rows_one;
  logic         closed;
  logic         reread_wait;
  logic         settle;
  logic         free_pending;

  logic         is_probe;
  logic         is_run;
  logic         is_marker;
  logic         has_hits;
  logic         run_steady;
  logic         pending;
  logic         last_row;
  logic         advance_ready;
  logic         finish_ready;
  logic         finish_now;
  logic         retire_ready;
  logic         advance;
  logic         finish_run;
  logic         retire;
  logic [3:0]   left;
  logic         next_none;
  logic         next_one;
  logic         two_left;

  // thermometer code of the bits set
  function automatic logic [3:0] level(input logic [3:0] bits);
    level[0] = |bits;
    level[1] = (bits[0] & bits[1]) | (bits[0] & bits[2]) | (bits[0] & bits[3]) |
               (bits[1] & bits[2]) | (bits[1] & bits[3]) | (bits[2] & bits[3]);
    level[2] = (bits[0] & bits[1] & bits[2]) | (bits[0] & bits[1] & bits[3]) |
               (bits[0] & bits[2] & bits[3]) | (bits[1] & bits[2] & bits[3]);
    level[3] = &bits;
  endfunction

  // a + b == 0 without a carry chain: every carry must equal the sum
  // bit it cancels, which fixes it to a | b of the bit below.
  function automatic logic sum_is_zero(input logic [30:0] a, input logic [30:0] b);
    logic [30:0] carry;
    carry       = {a[29:0] | b[29:0], 1'b0};
    sum_is_zero = ((a ^ b) == carry);
  endfunction

  // Counters step by bytes. The carry into a byte comes from flags in
  // flops that mark the bytes below as all ones, so an increment is only
  // eight bits deep.
  function automatic logic [31:0] byte_step(input logic [31:0] value, input logic [2:0] full);
    logic carry;
    carry = 1'b1;
    for (int k = 0; k < 4; k++) begin
      byte_step[8*k +: 8] = value[8*k +: 8] + {7'd0, carry};
      if (k < 3)
        carry = carry & full[k];
    end
  endfunction

  // flags after a step
  function automatic logic [2:0] byte_step_full(input logic [31:0] value, input logic [2:0] full);
    logic carry;
    carry = 1'b1;
    for (int k = 0; k < 3; k++) begin
      byte_step_full[k] = carry ? (value[8*k +: 8] == 8'hFE) : (value[8*k +: 8] == 8'hFF);
      carry             = carry & full[k];
    end
  endfunction

  function automatic logic [2:0] byte_full(input logic [31:0] value);
    for (int k = 0; k < 3; k++)
      byte_full[k] = (value[8*k +: 8] == 8'hFF);
  endfunction

  assign is_probe  = (active_kind == RSP_PROBE);
  assign is_run    = (active_kind == RSP_RUN);
  assign is_marker = (active_kind == RSP_MARKER);

  // A run that missed every way has no rows to expand. The rows left
  // (counted less emitted) are never formed: two flags tell whether none
  // or one is left. A re-read comes once the rows counted so far are
  // done, and waits one more cycle before the expansion goes on.
  assign has_hits   = (active_hit != 4'd0);
  assign run_steady = active_valid & is_run & ~reread_wait & ~settle;
  assign pending    = has_hits & ~rows_none;
  assign last_row   = closed & rows_one;

  // Everything but the slot grant is settled from registers, so the
  // grant comes last in each lane decision.
  assign advance_ready = run_steady & pending;
  assign finish_ready  = run_steady & ~free_pending & pending & last_row;
  assign finish_now    = run_steady & ~free_pending & ~pending & closed;
  assign retire_ready  = (active_valid & is_probe) | finish_ready;

  // slot decision
  assign left       = active_offer & ~take;
  assign advance    = advance_ready & cleared;
  assign finish_run = (finish_ready & cleared) | finish_now;
  assign retire     = (retire_ready & cleared) | finish_now | (marker_held & marker_take);

  assign active_load = (staged != 2'd0) & (~active_valid | retire);

  assign reread_request = run_steady & ~pending & ~closed;

  // load values
  logic        load_run;
  logic        load_shown;
  logic [3:0]  load_offer;
  logic [3:0]  load_level;
  logic [31:0] load_row;

  assign load_run   = (loaded.kind == RSP_RUN);
  assign load_row   = load_run ? load_context[31:0] : loaded.payload;
  assign load_shown = (loaded.kind == RSP_PROBE) | (load_run & ~load_none);
  assign load_offer = load_shown ? loaded.hit : 4'd0;
  assign load_level = load_shown ? level(loaded.hit) : 4'd0;

  // flags of the re-read count, all rows before it emitted
  assign next_none = (live_context[62:32] == counted);
  assign next_one  = sum_is_zero(live_context[62:32], ~counted);

  // Two rows left before a step: counted + ~emitted - 1 is zero, which
  // a carry-save row turns into two operands.
  assign two_left = sum_is_zero(~(counted ^ ~emitted), {counted[29:0] | ~emitted[29:0], 1'b0});

  always_ff @(posedge clk)
    if (!rst_n) begin
      active_valid <= 1'b0;
      active_offer <= '0;
      active_level <= '0;
      reread_wait  <= 1'b0;
      settle       <= 1'b0;
      free_pending <= 1'b0;
    end else begin
      if (active_load)
        active_valid <= 1'b1;
      else if (retire)
        active_valid <= 1'b0;

      if (active_load) begin
        active_offer <= load_offer;
        active_level <= load_level;
      end else if (retire) begin
        active_offer <= '0;
        active_level <= '0;
      end else if (settle) begin
        active_offer <= rows_none ? 4'd0 : active_hit;
        active_level <= rows_none ? 4'd0 : level(active_hit);
      end else if (advance) begin
        active_offer <= rows_one ? 4'd0 : active_hit;
        active_level <= rows_one ? 4'd0 : level(active_hit);
      end else begin
        active_offer <= left;
        active_level <= level_left;
      end

      reread_wait <= reread_request & context_grant;
      settle      <= reread_wait;

      if (free_pending)
        free_pending <= ~free_grant;
      else
        free_pending <= finish_run;
    end

  always_ff @(posedge clk)
    if (active_load) begin
      active_kind  <= loaded.kind;
      active_hit   <= loaded.hit;
      active_build <= loaded.row;
      active_tag   <= loaded.payload[7:0];
      active_row   <= load_row;
      row_full     <= byte_full(load_row);
      emitted      <= '0;
      emitted_full <= '0;
      counted      <= load_context[62:32];
      rows_none    <= load_none;
      rows_one     <= load_one;
      closed       <= load_context[63];
    end else if (reread_wait) begin
      counted      <= live_context[62:32];
      rows_none    <= next_none;
      rows_one     <= next_one;
      closed       <= live_context[63];
    end else if (advance) begin
      active_row   <= byte_step(active_row, row_full);
      row_full     <= byte_step_full(active_row, row_full);
      emitted      <= 31'(byte_step({1'b0, emitted}, emitted_full));
      emitted_full <= byte_step_full({1'b0, emitted}, emitted_full);
      rows_none    <= rows_one;
      rows_one     <= two_left;
    end

  always_ff @(posedge clk)
    if (finish_run)
      free_tag <= active_tag;

  // ==================================================================
  // Outputs
  // ==================================================================

  assign context_request = reread_request | (head_valid & head_run & stage_room);
  assign context_memory  = reread_request ? active_tag[0]   : head_tag[0];
  assign context_word    = reread_request ? active_tag[7:1] : head_tag[7:1];

  assign free_request = free_pending;

  assign offer       = active_offer;
  assign offer_level = active_level;
  assign probe_row   = active_row;
  assign build_row   = active_build;

  assign marker_held  = active_valid & is_marker;
  assign marker_flags = active_row[3:0];

  assign busy = (fill != 3'd0) | active_valid | free_pending | rsp_credit;

  // An open run with every counted row emitted only re-reads its word
  // until more input makes it grow or close.
  logic open_waiting;

  assign open_waiting = is_run & ~closed & ~pending & (active_offer == 4'd0);
  assign settled      = (fill == 3'd0) & ~free_pending & ~rsp_credit & (~active_valid | open_waiting);

  // The receive check stands in neuquen_hje, where test mode is seen.

endmodule
