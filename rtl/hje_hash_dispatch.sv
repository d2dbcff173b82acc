// ======================================================================
// hje_hash_dispatch.sv : key hash, request credits and broadcast bus
// ======================================================================

module hje_hash_dispatch (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [7:0]   in_lanes,
  input  logic [15:0]  in_op,
  input  logic [255:0] in_key,
  input  logic [255:0] in_payload,
  input  logic [7:0]   in_add_base,
  input  logic [15:0]  in_row_step,
  input  logic [31:0]  in_base,

  output logic [31:0]  req_valid,
  output logic [15:0]  req_op,
  output logic [255:0] req_key,
  output logic [63:0]  req_set,
  output logic [255:0] req_payload,
  output logic [3:0]   req_wake,
  input  logic [3:0]   req_credit,

  output logic         busy
);

  import hje_pkg::LANES;
  import hje_pkg::PARTS;
  import hje_pkg::REQ_CREDITS;
  import hje_pkg::OP_MARKER;
  import hje_pkg::key_hash;

  // ================================================================
  // Hash stage
  // ================================================================

  logic [LANES-1:0] target [0:PARTS-1];
  logic [3:0]       target_count [0:PARTS-1];
  logic [7:0]       lane_set [0:LANES-1];
  logic [31:0]      lane_payload [0:LANES-1];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [9:0]  hash;
      logic [31:0] key;
      logic        marker;
      key    = in_key[32*lane +: 32];
      hash   = key_hash(key);
      marker = in_op[2*lane +: 2] == OP_MARKER;
      lane_set[lane] = hash[9:2];
      for (int p = 0; p < PARTS; p++)
        target[p][lane] = in_lanes[lane] & (marker | (hash[1:0] == 2'(p)));
      if (in_add_base[lane])
        lane_payload[lane] = in_base + in_payload[32*lane +: 32] + {30'd0, in_row_step[2*lane +: 2]};
      else
        lane_payload[lane] = in_payload[32*lane +: 32];
    end
    for (int p = 0; p < PARTS; p++) begin
      target_count[p] = '0;
      for (int lane = 0; lane < LANES; lane++)
        target_count[p] = target_count[p] + {3'd0, target[p][lane]};
    end
  end

  logic             hash_valid;
  logic [LANES-1:0] hash_target [0:PARTS-1];
  logic [3:0]       hash_count  [0:PARTS-1];
  logic [15:0]      hash_op;
  logic [255:0]     hash_key;
  logic [63:0]      hash_set;
  logic [255:0]     hash_payload;
  logic             fire;
  logic             load;

  assign in_ready = ~hash_valid | fire;
  assign load     = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      hash_valid <= 1'b0;
    else if (in_ready)
      hash_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    if (load) begin
      hash_op  <= in_op;
      hash_key <= in_key;
      for (int p = 0; p < PARTS; p++) begin
        hash_target[p] <= target[p];
        hash_count[p]  <= target_count[p];
      end
      for (int lane = 0; lane < LANES; lane++) begin
        hash_set[8*lane +: 8]      <= lane_set[lane];
        hash_payload[32*lane +: 32] <= lane_payload[lane];
      end
    end
  end

  // ================================================================
  // Dispatch stage
  // ================================================================

  logic [5:0] credits [0:PARTS-1];
  logic [3:0] sent    [0:PARTS-1];
  logic [PARTS-1:0] enough;

  // A bundle leaves whole, so that a marker reaches every partition in
  // the same cycle as the requests beside it.
  always_comb begin
    for (int p = 0; p < PARTS; p++)
      enough[p] = {2'b00, hash_count[p]} <= credits[p];
  end

  assign fire = hash_valid & (&enough);

  always_comb begin
    for (int p = 0; p < PARTS; p++)
      sent[p] = fire ? hash_count[p] : 4'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= '0;
      req_wake  <= '0;
      for (int p = 0; p < PARTS; p++)
        credits[p] <= 6'(REQ_CREDITS);
    end
    else begin
      for (int p = 0; p < PARTS; p++) begin
        req_valid[8*p +: 8] <= fire ? hash_target[p] : 8'd0;
        req_wake[p]         <= (load & (|target[p])) | (hash_valid & (|hash_target[p]));
        credits[p]          <= credits[p] - {2'b00, sent[p]} + {5'd0, req_credit[p]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      req_op      <= hash_op;
      req_key     <= hash_key;
      req_set     <= hash_set;
      req_payload <= hash_payload;
    end
  end

  // ---------------------------------------------------------------- status
  logic credits_home;

  always_comb begin
    credits_home = 1'b1;
    for (int p = 0; p < PARTS; p++)
      credits_home = credits_home & (credits[p] == 6'(REQ_CREDITS));
  end

  assign busy = hash_valid | (|req_valid) | (|req_wake) | ~credits_home;

  // ---------------------------------------------------------------- checks
  for (genvar p = 0; p < PARTS; p++) begin : g_credit_check
    credit_range : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      ({1'b0, credits[p]} + {6'd0, req_credit[p]} >= {3'd0, sent[p]}) &&
      ({1'b0, credits[p]} + {6'd0, req_credit[p]} - {3'd0, sent[p]} <= 7'(REQ_CREDITS)));
  end

endmodule
