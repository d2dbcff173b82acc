// ======================================================================
// hje_front.sv : input, decode, collapse and dispatch branch
// ======================================================================

module hje_front (
  input  logic         root_clk,
  input  logic         gated_clk,
  input  logic         rst_n,
  input  logic         rst_n_next,

  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tuser,
  input  logic         input_hold,
  input  logic         input_hold_next,

  output logic [31:0]  req_valid,
  output logic [15:0]  req_op,
  output logic [255:0] req_key,
  output logic [63:0]  req_set,
  output logic [255:0] req_payload,
  output logic [3:0]   req_wake,
  input  logic [3:0]   req_credit,

  output logic [1:0]   ctx_wr_en,
  output logic [13:0]  ctx_wr_addr,
  output logic [127:0] ctx_wr_mask,
  output logic [127:0] ctx_wr_data,

  input  logic [1:0]   tag_free_valid,
  input  logic [13:0]  tag_free_word,

  output logic         wake,
  output logic         busy,
  output logic         settled
);

  // ================================================================
  // Root clock: input register and configuration
  // ================================================================

  logic         beat_valid;
  logic [255:0] beat_data;
  logic         beat_last;
  logic         beat_user;
  logic         beat_bad;
  logic         beat_take;
  logic         window_full;

  logic [4:0]   key_width;
  logic         run_length;
  logic         probe;
  logic [31:0]  item_count;
  logic [71:0]  item_offsets;
  logic         format_error;
  logic         overflow;
  logic         format_set;
  logic         overflow_set;
  logic         flags_clear;

  hje_input_port u_input_port (
    .clk             (root_clk),
    .rst_n           (rst_n),
    .rst_n_next      (rst_n_next),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tuser    (s_axis_tuser),
    .input_hold      (input_hold),
    .input_hold_next (input_hold_next),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_last       (beat_last),
    .beat_user       (beat_user),
    .beat_take       (beat_take),
    .window_full     (window_full)
  );

  hje_config u_config (
    .clk          (root_clk),
    .rst_n        (rst_n),
    .beat_take    (beat_take),
    .beat_data    (beat_data),
    .beat_last    (beat_last),
    .beat_user    (beat_user),
    .beat_bad     (beat_bad),
    .key_width    (key_width),
    .run_length   (run_length),
    .probe        (probe),
    .item_count   (item_count),
    .item_offsets (item_offsets),
    .format_set   (format_set),
    .overflow_set (overflow_set),
    .flags_clear  (flags_clear),
    .format_error (format_error),
    .overflow     (overflow)
  );

  // ================================================================
  // Gated clock: decoder
  // ================================================================

  logic         bundle_valid;
  logic         bundle_take;
  logic [7:0]   bundle_lanes;
  logic [7:0]   bundle_single_row;
  logic [255:0] bundle_key;
  logic [127:0] bundle_length;
  logic [7:0]   bundle_long;
  logic [7:0]   bundle_wide;
  logic         bundle_run_length;
  logic         bundle_probe;
  logic         bundle_end;
  logic         bundle_short;
  logic         bundle_config;
  logic         bundle_late;
  logic         bundle_bad;
  logic         decoder_busy;
  logic         decoder_settled;

  hje_key_decoder u_key_decoder (
    .clk               (gated_clk),
    .rst_n             (rst_n),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_last         (beat_last),
    .beat_user         (beat_user),
    .beat_bad          (beat_bad),
    .beat_take         (beat_take),
    .window_full       (window_full),
    .key_width         (key_width),
    .run_length        (run_length),
    .probe             (probe),
    .item_count        (item_count),
    .item_offsets      (item_offsets),
    .bundle_valid      (bundle_valid),
    .bundle_take       (bundle_take),
    .bundle_lanes      (bundle_lanes),
    .bundle_single_row (bundle_single_row),
    .bundle_key        (bundle_key),
    .bundle_length     (bundle_length),
    .bundle_long       (bundle_long),
    .bundle_wide       (bundle_wide),
    .bundle_run_length (bundle_run_length),
    .bundle_probe      (bundle_probe),
    .bundle_end        (bundle_end),
    .bundle_short      (bundle_short),
    .bundle_config     (bundle_config),
    .bundle_late       (bundle_late),
    .bundle_bad        (bundle_bad),
    .busy              (decoder_busy),
    .settled           (decoder_settled)
  );

  // ================================================================
  // Gated clock: tag free lists
  // ================================================================

  logic [1:0]  tag_valid;
  logic [13:0] tag_word;
  logic [1:0]  tag_allocate;
  logic [1:0]  tags_free;
  logic [1:0]  tags_one_out;
  logic [1:0]  tags_busy;

  for (genvar m = 0; m < 2; m++) begin : g_tags
    hje_tag_free_list u_tag_free_list (
      .clk           (gated_clk),
      .rst_n         (rst_n),
      .allocate      (tag_allocate[m]),
      .head_valid    (tag_valid[m]),
      .head_word     (tag_word[7*m +: 7]),
      .release_valid (tag_free_valid[m]),
      .release_word  (tag_free_word[7*m +: 7]),
      .all_free      (tags_free[m]),
      .one_out       (tags_one_out[m]),
      .busy          (tags_busy[m])
    );
  end

  // ================================================================
  // Gated clock: run collapser and context writes
  // ================================================================

  logic         request_valid;
  logic         request_ready;
  logic [7:0]   request_lanes;
  logic [15:0]  request_op;
  logic [255:0] request_key;
  logic [15:0]  request_part;
  logic [151:0] request_payload;
  logic [15:0]  request_row_step;
  logic [31:0]  request_base;
  logic         request_load;
  logic [3:0]   request_load_parts;
  logic         collapser_busy;
  logic [1:0]   open_memory;

  hje_run_collapser u_run_collapser (
    .clk               (gated_clk),
    .rst_n             (rst_n),
    .bundle_valid      (bundle_valid),
    .bundle_take       (bundle_take),
    .bundle_lanes      (bundle_lanes),
    .bundle_single_row (bundle_single_row),
    .bundle_key        (bundle_key),
    .bundle_length     (bundle_length),
    .bundle_long       (bundle_long),
    .bundle_wide       (bundle_wide),
    .bundle_run_length (bundle_run_length),
    .bundle_probe      (bundle_probe),
    .bundle_end        (bundle_end),
    .bundle_short      (bundle_short),
    .bundle_config     (bundle_config),
    .bundle_late       (bundle_late),
    .bundle_bad        (bundle_bad),
    .tag_valid         (tag_valid),
    .tag_word          (tag_word),
    .tag_allocate      (tag_allocate),
    .format_error      (format_error),
    .overflow          (overflow),
    .format_set        (format_set),
    .overflow_set      (overflow_set),
    .flags_clear       (flags_clear),
    .out_valid         (request_valid),
    .out_ready         (request_ready),
    .out_lanes         (request_lanes),
    .out_op            (request_op),
    .out_key           (request_key),
    .out_part          (request_part),
    .out_payload       (request_payload),
    .out_row_step      (request_row_step),
    .out_base          (request_base),
    .out_load          (request_load),
    .out_load_parts    (request_load_parts),
    .ctx_wr_en         (ctx_wr_en),
    .ctx_wr_addr       (ctx_wr_addr),
    .ctx_wr_mask       (ctx_wr_mask),
    .ctx_wr_data       (ctx_wr_data),
    .open_memory       (open_memory),
    .busy              (collapser_busy)
  );

  // ================================================================
  // Gated clock: hash and dispatch
  // ================================================================

  logic dispatch_busy;

  hje_hash_dispatch u_hash_dispatch (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .in_valid      (request_valid),
    .in_ready      (request_ready),
    .in_lanes      (request_lanes),
    .in_op         (request_op),
    .in_key        (request_key),
    .in_part       (request_part),
    .in_payload    (request_payload),
    .in_row_step   (request_row_step),
    .in_base       (request_base),
    .in_load       (request_load),
    .in_load_parts (request_load_parts),
    .req_valid     (req_valid),
    .req_op        (req_op),
    .req_key       (req_key),
    .req_set       (req_set),
    .req_payload   (req_payload),
    .req_wake      (req_wake),
    .req_credit    (req_credit),
    .busy          (dispatch_busy)
  );

  // ================================================================
  // Activity
  // ================================================================
  // Credits and tags come back from other branches, so the branch stays
  // awake until every one of them is home.

  assign wake = beat_valid;
  assign busy = decoder_busy | collapser_busy | dispatch_busy | (|tags_busy) | ~(&tags_free);

  // Settled for the MBIST drain: no work left that can finish without
  // more input. An open run keeps its tag and a split item its beat
  // until the core reset that ends the test.
  logic [1:0] tags_settled;

  assign tags_settled = tags_free | (tags_one_out & open_memory);
  assign settled      = ~wake & decoder_settled & ~collapser_busy & ~dispatch_busy & ~(|tags_busy) & (&tags_settled);

endmodule
