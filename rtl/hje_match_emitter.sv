// ======================================================================
// hje_match_emitter.sv : results to output beats of four pairs
// ======================================================================

module hje_match_emitter
  import hje_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   rsp_valid,
  input  logic [7:0]   rsp_kind,
  input  logic [15:0]  rsp_hit,
  input  logic [127:0] rsp_payload,
  input  logic [511:0] rsp_row,
  output logic [3:0]   rsp_credit,

  output logic [1:0]   ctx_rd_en,
  output logic [13:0]  ctx_rd_addr,
  input  logic [127:0] ctx_rd_data,

  output logic [1:0]   tag_free_valid,
  output logic [13:0]  tag_free_word,

  output logic         beat_valid,
  output logic [255:0] beat_data,
  output logic [2:0]   beat_pairs,
  output logic         beat_last,
  output logic [1:0]   beat_user,
  input  logic         beat_ready,

  input  logic         reads_held,
  output logic         busy,
  output logic         settled
);

  logic [3:0]   context_request;
  logic [3:0]   context_memory;
  logic [6:0]   context_word [4];
  logic [3:0]   context_grant;
  logic [3:0]   free_request;
  logic [7:0]   free_tag     [4];
  logic [3:0]   free_grant;
  logic [15:0]  offer;
  logic [15:0]  offer_level;
  logic [31:0]  probe_row    [4];
  logic [127:0] build_row    [4];
  logic [15:0]  take;
  logic [3:0]   clear;
  logic [15:0]  level_left;
  logic [3:0]   marker_held;
  logic [3:0]   marker_flags [4];
  logic         marker_take;
  logic [3:0]   lane_busy;
  logic [3:0]   lane_settled;
  logic [1:0]   context_none;
  logic [1:0]   context_one;

  // row counts of zero and one in the words read
  for (genvar m = 0; m < 2; m++) begin : g_count
    assign context_none[m] = (ctx_rd_data[64*m+32 +: 31] == 31'd0);
    assign context_one[m]  = (ctx_rd_data[64*m+32 +: 31] == 31'd1);
  end

  // ==================================================================
  // Lanes, one per partition
  // ==================================================================

  for (genvar p = 0; p < 4; p++) begin : g_lane
    hje_emit_lane u_lane (
      .clk             (clk),
      .rst_n           (rst_n),
      .rsp_valid       (rsp_valid[p]),
      .rsp_kind        (rsp_kind[2*p +: 2]),
      .rsp_hit         (rsp_hit[4*p +: 4]),
      .rsp_payload     (rsp_payload[32*p +: 32]),
      .rsp_row         (rsp_row[128*p +: 128]),
      .rsp_credit      (rsp_credit[p]),
      .context_request (context_request[p]),
      .context_memory  (context_memory[p]),
      .context_word    (context_word[p]),
      .context_grant   (context_grant[p]),
      .context_data    (ctx_rd_data),
      .context_none    (context_none),
      .context_one     (context_one),
      .free_request    (free_request[p]),
      .free_tag        (free_tag[p]),
      .free_grant      (free_grant[p]),
      .offer           (offer[4*p +: 4]),
      .offer_level     (offer_level[4*p +: 4]),
      .probe_row       (probe_row[p]),
      .build_row       (build_row[p]),
      .take            (take[4*p +: 4]),
      .cleared         (clear[p]),
      .level_left      (level_left[4*p +: 4]),
      .marker_held     (marker_held[p]),
      .marker_flags    (marker_flags[p]),
      .marker_take     (marker_take),
      .busy            (lane_busy[p]),
      .settled         (lane_settled[p])
    );
  end

  // ==================================================================
  // Context read ports, one grant per memory
  // ==================================================================

  logic [3:0] read_request [2];
  logic [3:0] read_grant   [2];

  // ---------------------------------------------------------------- check arming
  // Checks start at the first reset, because simulation from a random
  // start holds arbitrary state until then. The flag is not logic of the
  // design: only the checks read it, and synthesis drops it.
  bit checks_armed;

  initial checks_armed = 1'b0;

  always @(posedge clk)
    if (!rst_n)
      checks_armed <= 1'b1;

  // No context word is read while the memories are under BIST, because
  // a run left open by the drain would take test data for its length.
  for (genvar m = 0; m < 2; m++) begin : g_read
    assign read_request[m] = context_request & (m == 0 ? ~context_memory : context_memory) & {4{~reads_held}};

    hje_round_robin u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (read_request[m]),
      .grant   (read_grant[m])
    );

    always_comb begin
      ctx_rd_addr[7*m +: 7] = '0;
      for (int p = 0; p < 4; p++)
        if (read_grant[m][p])
          ctx_rd_addr[7*m +: 7] = context_word[p];
    end

    assign ctx_rd_en[m] = (read_request[m] != 4'd0);

    one_read: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) $onehot0(read_grant[m]));
  end

  assign context_grant = read_grant[0] | read_grant[1];

  // ==================================================================
  // Tag frees, one per memory and cycle
  // ==================================================================

  logic [3:0] release_request [2];
  logic [3:0] release_grant   [2];
  logic [3:0] free_memory;

  for (genvar p = 0; p < 4; p++) begin : g_free_memory
    assign free_memory[p] = free_tag[p][0];
  end

  for (genvar m = 0; m < 2; m++) begin : g_free
    assign release_request[m] = free_request & (m == 0 ? ~free_memory : free_memory);

    hje_round_robin u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (release_request[m]),
      .grant   (release_grant[m])
    );

    always_ff @(posedge clk)
      if (!rst_n)
        tag_free_valid[m] <= 1'b0;
      else
        tag_free_valid[m] <= (release_request[m] != 4'd0);

    always_ff @(posedge clk)
      for (int p = 0; p < 4; p++)
        if (release_grant[m][p])
          tag_free_word[7*m +: 7] <= free_tag[p][7:1];

    one_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) $onehot0(release_grant[m]));
  end

  assign free_grant = release_grant[0] | release_grant[1];

  // ==================================================================
  // Slot selection
  // ==================================================================

  logic [3:0]  first;
  logic [63:0] pick;
  logic [15:0] pick_lane;
  logic [2:0]  pairs;
  logic        space;

  assign space = beat_ready;

  hje_slot_select u_select (
    .offer       (offer),
    .offer_level (offer_level),
    .first       (first),
    .space       (space),
    .take        (take),
    .clear       (clear),
    .level_left  (level_left),
    .pick        (pick),
    .pairs       (pairs)
  );

  // rotating priority, one-hot
  always_ff @(posedge clk)
    if (!rst_n)
      first <= 4'b0001;
    else if (offer != 16'd0)
      first <= {first[2:0], first[3]};

  // slot data
  logic [255:0] slot_data;

  always_comb
    for (int s = 0; s < 4; s++)
      for (int p = 0; p < 4; p++)
        pick_lane[4*s+p] = (pick[16*s+4*p +: 4] != 4'd0);

  // The probe row of a slot depends on the lane only.
  always_comb begin
    slot_data = '0;
    for (int s = 0; s < 4; s++)
      for (int p = 0; p < 4; p++) begin
        slot_data[64*s +: 32] = slot_data[64*s +: 32] | ({32{pick_lane[4*s+p]}} & probe_row[p]);
        for (int w = 0; w < 4; w++)
          slot_data[64*s+32 +: 32] = slot_data[64*s+32 +: 32] | ({32{pick[16*s+4*p+w]}} & build_row[p][32*w +: 32]);
      end
  end

  // ==================================================================
  // Markers
  // ==================================================================

  logic       all_markers;
  logic       marker_end;
  logic [1:0] marker_user;
  logic       end_take;
  logic       merge;
  logic       end_beat;
  logic       beat_last_q;
  logic [1:0] beat_user_q;

  assign all_markers = (marker_held == 4'hF);
  assign marker_end  = marker_flags[0][MARK_END] | marker_flags[1][MARK_END] |
                       marker_flags[2][MARK_END] | marker_flags[3][MARK_END];
  assign marker_user = {marker_flags[0][MARK_FORMAT]   | marker_flags[1][MARK_FORMAT] |
                        marker_flags[2][MARK_FORMAT]   | marker_flags[3][MARK_FORMAT],
                        marker_flags[0][MARK_OVERFLOW] | marker_flags[1][MARK_OVERFLOW] |
                        marker_flags[2][MARK_OVERFLOW] | marker_flags[3][MARK_OVERFLOW]};

  // An end marker needs room for a beat of its own when none is waiting.
  assign marker_take = all_markers & (~marker_end | beat_ready);
  assign end_take    = marker_take & marker_end;

  // The beat already waiting closes the packet, unless it closes one itself.
  assign merge = end_take & beat_valid & ~beat_last_q;

  same_marker: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    all_markers |-> (marker_flags[0][1:0] == marker_flags[1][1:0] &&
                     marker_flags[0][1:0] == marker_flags[2][1:0] &&
                     marker_flags[0][1:0] == marker_flags[3][1:0]));

  // ==================================================================
  // Beat register
  // ==================================================================

  assign end_beat = end_take & ~merge;

  always_ff @(posedge clk)
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= (pairs != 3'd0) | end_beat;

  always_ff @(posedge clk) begin
    if (pairs != 3'd0)
      beat_data <= slot_data;
    beat_pairs  <= pairs;
    beat_last_q <= end_beat;
    beat_user_q <= end_beat ? marker_user : 2'd0;
  end

  assign beat_last = beat_last_q | merge;
  assign beat_user = beat_user_q | (merge ? marker_user : 2'd0);

  // ==================================================================
  // Activity
  // ==================================================================

  assign busy    = (lane_busy != 4'd0) | beat_valid | (tag_free_valid != 2'd0);
  assign settled = (lane_settled == 4'hF) & ~beat_valid & (tag_free_valid == 2'd0);

endmodule
