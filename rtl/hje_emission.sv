// ======================================================================
// hje_emission.sv : match emitter and output buffer
// ======================================================================

module hje_emission (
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

  output logic [255:0] m_axis_tdata,
  output logic [31:0]  m_axis_tkeep,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic [1:0]   m_axis_tuser,

  input  logic         bist_select,
  input  logic         bist_en,
  input  logic         bist_we,
  input  logic [5:0]   bist_addr,
  input  logic [255:0] bist_wdata,
  output logic [511:0] bist_rdata,

  output logic         busy,
  output logic         settled
);

  logic         beat_valid;
  logic [255:0] beat_data;
  logic [2:0]   beat_pairs;
  logic         beat_last;
  logic [1:0]   beat_user;
  logic         beat_ready;
  logic         emitter_busy;
  logic         emitter_settled;
  logic         buffer_busy;

  hje_match_emitter u_emitter (
    .clk            (clk),
    .rst_n          (rst_n),
    .rsp_valid      (rsp_valid),
    .rsp_kind       (rsp_kind),
    .rsp_hit        (rsp_hit),
    .rsp_payload    (rsp_payload),
    .rsp_row        (rsp_row),
    .rsp_credit     (rsp_credit),
    .ctx_rd_en      (ctx_rd_en),
    .ctx_rd_addr    (ctx_rd_addr),
    .ctx_rd_data    (ctx_rd_data),
    .tag_free_valid (tag_free_valid),
    .tag_free_word  (tag_free_word),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_pairs     (beat_pairs),
    .beat_last      (beat_last),
    .beat_user      (beat_user),
    .beat_ready     (beat_ready),
    .reads_held     (bist_select),
    .busy           (emitter_busy),
    .settled        (emitter_settled)
  );

  hje_output_buffer u_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_pairs    (beat_pairs),
    .beat_last     (beat_last),
    .beat_user     (beat_user),
    .beat_ready    (beat_ready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .bist_select   (bist_select),
    .bist_en       (bist_en),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .bist_rdata    (bist_rdata),
    .busy          (buffer_busy)
  );

  assign busy    = emitter_busy | buffer_busy;
  assign settled = emitter_settled & ~buffer_busy;

endmodule
