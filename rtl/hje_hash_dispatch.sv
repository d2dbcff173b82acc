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
  input  logic [15:0]  in_part,
  input  logic [151:0] in_payload,
  input  logic [15:0]  in_row_step,
  input  logic [31:0]  in_base,
  input  logic         in_load,
  input  logic [3:0]   in_load_parts,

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

  localparam int OFFSET_BITS = 19;

  // ================================================================
  // Targets
  // ================================================================

  logic [LANES-1:0] target       [0:PARTS-1];
  logic [3:0]       target_count [0:PARTS-1];
  logic [PARTS-1:0] target_any;

  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      target_count[p] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        target[p][lane] = in_lanes[lane] &
                          ((in_op[2*lane +: 2] == OP_MARKER) | (in_part[2*lane +: 2] == 2'(p)));
        target_count[p] = target_count[p] + {3'd0, target[p][lane]};
      end
      target_any[p] = |target[p];
    end
  end

  // ================================================================
  // Credits
  // ================================================================

  logic [5:0]       credits [0:PARTS-1];
  logic [3:0]       sent    [0:PARTS-1];
  logic [PARTS-1:0] enough;
  logic             fire;

  // A bundle leaves whole, so that a marker reaches every partition in
  // the same cycle as the requests beside it.
  always_comb begin
    for (int p = 0; p < PARTS; p++)
      enough[p] = {2'b00, target_count[p]} <= credits[p];
  end

  assign fire     = in_valid & (&enough);
  assign in_ready = fire;

  // Both credit sums are formed ahead of the late fire.
  logic [5:0] credits_kept [0:PARTS-1];
  logic [5:0] credits_sent [0:PARTS-1];

  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      sent[p]         = fire ? target_count[p] : 4'd0;
      credits_kept[p] = credits[p] + {5'd0, req_credit[p]};
      credits_sent[p] = credits_kept[p] - {2'b00, target_count[p]};
    end
  end

  // The wake leads the requests by one cycle: it follows the bundle being
  // loaded, then the bundle waiting here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= '0;
      req_wake  <= '0;
      for (int p = 0; p < PARTS; p++)
        credits[p] <= 6'(REQ_CREDITS);
    end
    else begin
      for (int p = 0; p < PARTS; p++) begin
        req_valid[8*p +: 8] <= fire ? target[p] : 8'd0;
        req_wake[p]         <= (in_load & in_load_parts[p]) | (in_valid & target_any[p]);
        credits[p]          <= fire ? credits_sent[p] : credits_kept[p];
      end
    end
  end

  // ================================================================
  // Broadcast bus
  // ================================================================

  logic [7:0]  lane_set     [0:LANES-1];
  logic [31:0] lane_payload [0:LANES-1];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [9:0]  hash;
      logic [31:0] offset;
      logic [OFFSET_BITS:0]    low;
      logic [31-OFFSET_BITS:0] high;
      hash   = key_hash(in_key[32*lane +: 32]);
      offset = 32'(in_payload[OFFSET_BITS*lane +: OFFSET_BITS]);
      lane_set[lane] = hash[9:2];
      // inserts and single probes carry a row, runs a tag, markers their bits
      // carry select: the offset reaches bit 18 only
      low  = {1'b0, in_base[OFFSET_BITS-1:0]} + {1'b0, offset[OFFSET_BITS-1:0]} + (OFFSET_BITS+1)'(in_row_step[2*lane +: 2]);
      high = in_base[31:OFFSET_BITS] + (32-OFFSET_BITS)'(low[OFFSET_BITS]);
      if (in_op[2*lane + 1])
        lane_payload[lane] = offset;
      else
        lane_payload[lane] = {high, low[OFFSET_BITS-1:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      req_op  <= in_op;
      req_key <= in_key;
      for (int lane = 0; lane < LANES; lane++) begin
        req_set[8*lane +: 8]      <= lane_set[lane];
        req_payload[32*lane +: 32] <= lane_payload[lane];
      end
    end
  end

  // ---------------------------------------------------------------- status
  logic credits_home;

  always_comb begin
    credits_home = 1'b1;
    for (int p = 0; p < PARTS; p++)
      credits_home = credits_home & (credits[p] == 6'(REQ_CREDITS));
  end

  assign busy = (|req_valid) | (|req_wake) | ~credits_home;

  // The credit range is checked at the top, where test mode is seen.

endmodule
