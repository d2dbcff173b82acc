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
  logic [63:0] held [2];
  logic        push_slot;
  logic        pop_slot;
  logic        stage_wait;
  logic        wait_slot;
  logic        wait_memory;
  logic [63:0] live_context;
  logic [63:0] load_context;
  logic        reread_request;

  assign live_context = wait_memory ? context_data[127:64] : context_data[63:0];
  assign load_context = (stage_wait && wait_slot == pop_slot) ? live_context : held[pop_slot];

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
      if (stage_wait && wait_slot == 1'(s))
        held[s] <= live_context;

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
  logic [30:0]  remaining;
  logic [30:0]  counted;
  logic [30:0]  recounted;
  logic         closed;
  logic         reread_wait;
  logic         settle;
  logic         free_pending;

  logic         is_probe;
  logic         is_run;
  logic         is_marker;
  logic         has_hits;
  logic         steady;
  logic         pending;
  logic         last_row;
  logic         cleared;
  logic         advance;
  logic         finish_run;
  logic         retire;

  function automatic logic [2:0] ones(input logic [3:0] bits);
    ones = {2'b0, bits[0]} + {2'b0, bits[1]} + {2'b0, bits[2]} + {2'b0, bits[3]};
  endfunction

  assign is_probe  = (active_kind == RSP_PROBE);
  assign is_run    = (active_kind == RSP_RUN);
  assign is_marker = (active_kind == RSP_MARKER);

  // A run that missed every way has no rows to expand. A re-read comes
  // once the rows counted so far are done: the late word is stored as it
  // is, with the old count negated beside it, and the rows left are their
  // sum one cycle later.
  assign has_hits  = (active_hit != 4'd0);
  assign steady    = ~reread_wait & ~settle;
  assign pending   = has_hits & (remaining != 31'd0);
  assign last_row  = closed & (remaining == 31'd1);
  assign recounted = remaining + counted;

  // slot decision
  assign cleared    = ((active_offer & ~take) == 4'd0);
  assign advance    = active_valid & is_run & steady & pending & cleared;
  assign finish_run = is_run & steady & ~free_pending & ((advance & last_row) | (~pending & closed));
  assign retire     = active_valid & ((is_probe & cleared) | finish_run | (is_marker & marker_take));

  assign active_load = (staged != 2'd0) & (~active_valid | retire);

  assign reread_request = active_valid & is_run & steady & ~pending & ~closed;

  // load values
  logic        load_run;
  logic [30:0] load_count;
  logic [3:0]  load_offer;

  assign load_run   = (loaded.kind == RSP_RUN);
  assign load_count = load_context[62:32];
  assign load_offer = (loaded.kind == RSP_PROBE)       ? loaded.hit :
                      (load_run & (load_count != '0)) ? loaded.hit :
                                                        4'd0;

  always_ff @(posedge clk)
    if (!rst_n) begin
      active_valid <= 1'b0;
      active_offer <= '0;
      active_count <= '0;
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
        active_count <= ones(load_offer);
      end else if (retire) begin
        active_offer <= '0;
        active_count <= '0;
      end else if (settle) begin
        active_offer <= (recounted != 31'd0) ? active_hit : 4'd0;
        active_count <= (recounted != 31'd0) ? ones(active_hit) : 3'd0;
      end else if (advance) begin
        active_offer <= (remaining == 31'd1) ? 4'd0 : active_hit;
        active_count <= (remaining == 31'd1) ? 3'd0 : ones(active_hit);
      end else begin
        active_offer <= active_offer & ~take;
        active_count <= ones(active_offer & ~take);
      end

      reread_wait <= reread_request & context_grant;
      settle      <= reread_wait;

      if (free_pending)
        free_pending <= ~free_grant;
      else
        free_pending <= active_valid & finish_run;
    end

  always_ff @(posedge clk)
    if (active_load) begin
      active_kind  <= loaded.kind;
      active_hit   <= loaded.hit;
      active_build <= loaded.row;
      active_tag   <= loaded.payload[7:0];
      active_row   <= load_run ? load_context[31:0] : loaded.payload;
      remaining    <= load_count;
      counted      <= load_count;
      closed       <= load_context[63];
    end else if (reread_wait) begin
      remaining    <= 31'd0 - counted;
      counted      <= live_context[62:32];
      closed       <= live_context[63];
    end else if (settle) begin
      remaining    <= recounted;
    end else if (advance) begin
      active_row   <= active_row + 32'd1;
      remaining    <= remaining - 31'd1;
    end

  always_ff @(posedge clk)
    if (active_valid & finish_run)
      free_tag <= active_tag;

  // ==================================================================
  // Outputs
  // ==================================================================

  assign context_request = reread_request | (head_valid & head_run & stage_room);
  assign context_memory  = reread_request ? active_tag[0]   : head_tag[0];
  assign context_word    = reread_request ? active_tag[7:1] : head_tag[7:1];

  assign free_request = free_pending;

  assign offer       = active_offer;
  assign offer_count = active_count;
  assign probe_row   = active_row;
  assign build_row   = active_build;

  assign marker_held  = active_valid & is_marker;
  assign marker_flags = active_row[3:0];

  assign busy = (fill != 3'd0) | active_valid | free_pending | rsp_credit;

  // ==================================================================
  // Checks
  // ==================================================================

  receive_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(rsp_valid && !active_load && fill == 3'(ENTRIES)));

endmodule
