// ======================================================================
// neuquen_hje.sv : hash-join probe engine top level
// ======================================================================

module neuquen_hje
  import hje_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tuser,

  output logic [255:0] m_axis_tdata,
  output logic [31:0]  m_axis_tkeep,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic [1:0]   m_axis_tuser,

  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         trst_n,

  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  // ---------------------------------------------------------------- reset
  logic core_reset_request;
  logic rst_n_sync;
  logic rst_n_next;

  hje_reset_sync u_reset_sync (
    .clk           (clk),
    .rst_n_async   (rst_n),
    .reset_request (core_reset_request),
    .rst_n_sync    (rst_n_sync),
    .rst_n_next    (rst_n_next)
  );

  // ---------------------------------------------------------------- test access
  logic                test_mode;
  logic                mbist_request;
  logic                mbist_done;
  logic [MEMORIES-1:0] mbist_fail;
  logic                scan_enable;

  hje_tap u_tap (
    .tck                (tck),
    .trst_n             (trst_n),
    .rst_n              (rst_n),
    .tms                (tms),
    .tdi                (tdi),
    .tdo                (tdo),
    .mbist_done         (mbist_done),
    .mbist_fail         (mbist_fail),
    .test_mode          (test_mode),
    .mbist_request      (mbist_request),
    .core_reset_request (core_reset_request)
  );

  assign scan_enable = scan_en & test_mode;

  // ---------------------------------------------------------------- nets
  logic         front_clk;
  logic         emission_clk;

  logic         input_hold;
  logic         input_hold_next;
  logic         front_wake;
  logic         front_busy;
  logic         front_settled;
  logic         emission_busy;
  logic         emission_settled;

  logic [31:0]  req_valid;
  logic [15:0]  req_op;
  logic [255:0] req_key;
  logic [63:0]  req_set;
  logic [255:0] req_payload;
  logic [3:0]   req_wake;
  logic [3:0]   req_credit;

  logic [3:0]   rsp_valid;
  logic [7:0]   rsp_kind;
  logic [15:0]  rsp_hit;
  logic [127:0] rsp_payload;
  logic [511:0] rsp_row;
  logic [3:0]   rsp_wake;
  logic [3:0]   rsp_credit;

  logic [1:0]   ctx_wr_en;
  logic [13:0]  ctx_wr_addr;
  logic [127:0] ctx_wr_mask;
  logic [127:0] ctx_wr_data;
  logic [1:0]   ctx_rd_en;
  logic [13:0]  ctx_rd_addr;
  logic [127:0] ctx_rd_data;
  logic [1:0]   tag_free_valid;
  logic [13:0]  tag_free_word;

  logic         mbist_select;
  logic         mbist_start;
  logic [3:0]   partition_done;
  logic [15:0]  partition_fail;
  logic         context_bist_en;
  logic         context_bist_we;
  logic [6:0]   context_bist_addr;
  logic [63:0]  context_bist_wdata;
  logic [127:0] context_bist_rdata;
  logic         outbuf_bist_en;
  logic         outbuf_bist_we;
  logic [5:0]   outbuf_bist_addr;
  logic [255:0] outbuf_bist_wdata;
  logic [511:0] outbuf_bist_rdata;

  logic [31:0]  partition_scan_out;

  // ---------------------------------------------------------------- branch clock gates
  // A branch's own work enters its gate through a register on the root
  // clock. The gate is clocked ahead of the branch's registers by the
  // branch's tree, so their work terms would reach it too late. The
  // registered term keeps the gate open one cycle longer at the end of a
  // burst; a burst whose wake ends before its first result costs one
  // cycle, since nothing reaches a branch but by a wake or owed credits,
  // which the work term held in the cycle before.
  logic front_enable;
  logic emission_enable;
  logic front_busy_held;
  logic emission_busy_held;

  always_ff @(posedge clk) begin
    front_busy_held    <= front_busy;
    emission_busy_held <= emission_busy;
  end

  assign front_enable    = front_wake | front_busy_held | ~rst_n_sync | mbist_select;
  assign emission_enable = (|rsp_wake) | emission_busy_held | ~rst_n_sync | mbist_select;

  hje_clock_gate u_gate_front (
    .clk         (clk),
    .enable      (front_enable),
    .test_enable (scan_enable),
    .gated_clk   (front_clk)
  );

  hje_clock_gate u_gate_emission (
    .clk         (clk),
    .enable      (emission_enable),
    .test_enable (scan_enable),
    .gated_clk   (emission_clk)
  );

  // ---------------------------------------------------------------- front end
  hje_front u_front (
    .root_clk        (clk),
    .gated_clk       (front_clk),
    .rst_n           (rst_n_sync),
    .rst_n_next      (rst_n_next),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tuser    (s_axis_tuser),
    .input_hold      (input_hold),
    .input_hold_next (input_hold_next),
    .req_valid       (req_valid),
    .req_op          (req_op),
    .req_key         (req_key),
    .req_set         (req_set),
    .req_payload     (req_payload),
    .req_wake        (req_wake),
    .req_credit      (req_credit),
    .ctx_wr_en       (ctx_wr_en),
    .ctx_wr_addr     (ctx_wr_addr),
    .ctx_wr_mask     (ctx_wr_mask),
    .ctx_wr_data     (ctx_wr_data),
    .tag_free_valid  (tag_free_valid),
    .tag_free_word   (tag_free_word),
    .wake            (front_wake),
    .busy            (front_busy),
    .settled         (front_settled)
  );

  // ---------------------------------------------------------------- run context memories
  hje_context_ram u_context_0 (
    .wclk        (front_clk),
    .rclk        (emission_clk),
    .wr_en       (ctx_wr_en[0]),
    .wr_addr     (ctx_wr_addr[6:0]),
    .wr_mask     (ctx_wr_mask[63:0]),
    .wr_data     (ctx_wr_data[63:0]),
    .rd_en       (ctx_rd_en[0]),
    .rd_addr     (ctx_rd_addr[6:0]),
    .rd_data     (ctx_rd_data[63:0]),
    .bist_select (mbist_select),
    .bist_en     (context_bist_en),
    .bist_we     (context_bist_we),
    .bist_addr   (context_bist_addr),
    .bist_wdata  (context_bist_wdata),
    .bist_rdata  (context_bist_rdata[63:0])
  );

  hje_context_ram u_context_1 (
    .wclk        (front_clk),
    .rclk        (emission_clk),
    .wr_en       (ctx_wr_en[1]),
    .wr_addr     (ctx_wr_addr[13:7]),
    .wr_mask     (ctx_wr_mask[127:64]),
    .wr_data     (ctx_wr_data[127:64]),
    .rd_en       (ctx_rd_en[1]),
    .rd_addr     (ctx_rd_addr[13:7]),
    .rd_data     (ctx_rd_data[127:64]),
    .bist_select (mbist_select),
    .bist_en     (context_bist_en),
    .bist_we     (context_bist_we),
    .bist_addr   (context_bist_addr),
    .bist_wdata  (context_bist_wdata),
    .bist_rdata  (context_bist_rdata[127:64])
  );

  // ---------------------------------------------------------------- partitions
  table_partition u_partition_0 (
    .clk          (clk),
    .rst_n        (rst_n_sync),
    .req_valid    (req_valid[7:0]),
    .req_op       (req_op),
    .req_key      (req_key),
    .req_set      (req_set),
    .req_payload  (req_payload),
    .req_wake     (req_wake[0]),
    .req_credit   (req_credit[0]),
    .rsp_valid    (rsp_valid[0]),
    .rsp_kind     (rsp_kind[1:0]),
    .rsp_hit      (rsp_hit[3:0]),
    .rsp_payload  (rsp_payload[31:0]),
    .rsp_row      (rsp_row[127:0]),
    .rsp_wake     (rsp_wake[0]),
    .rsp_credit   (rsp_credit[0]),
    .mbist_select (mbist_select),
    .mbist_start  (mbist_start),
    .mbist_done   (partition_done[0]),
    .mbist_fail   (partition_fail[3:0]),
    .scan_en      (scan_enable),
    .scan_in      (scan_in[7:0]),
    .scan_out     (partition_scan_out[7:0])
  );

  table_partition u_partition_1 (
    .clk          (clk),
    .rst_n        (rst_n_sync),
    .req_valid    (req_valid[15:8]),
    .req_op       (req_op),
    .req_key      (req_key),
    .req_set      (req_set),
    .req_payload  (req_payload),
    .req_wake     (req_wake[1]),
    .req_credit   (req_credit[1]),
    .rsp_valid    (rsp_valid[1]),
    .rsp_kind     (rsp_kind[3:2]),
    .rsp_hit      (rsp_hit[7:4]),
    .rsp_payload  (rsp_payload[63:32]),
    .rsp_row      (rsp_row[255:128]),
    .rsp_wake     (rsp_wake[1]),
    .rsp_credit   (rsp_credit[1]),
    .mbist_select (mbist_select),
    .mbist_start  (mbist_start),
    .mbist_done   (partition_done[1]),
    .mbist_fail   (partition_fail[7:4]),
    .scan_en      (scan_enable),
    .scan_in      (scan_in[15:8]),
    .scan_out     (partition_scan_out[15:8])
  );

  table_partition u_partition_2 (
    .clk          (clk),
    .rst_n        (rst_n_sync),
    .req_valid    (req_valid[23:16]),
    .req_op       (req_op),
    .req_key      (req_key),
    .req_set      (req_set),
    .req_payload  (req_payload),
    .req_wake     (req_wake[2]),
    .req_credit   (req_credit[2]),
    .rsp_valid    (rsp_valid[2]),
    .rsp_kind     (rsp_kind[5:4]),
    .rsp_hit      (rsp_hit[11:8]),
    .rsp_payload  (rsp_payload[95:64]),
    .rsp_row      (rsp_row[383:256]),
    .rsp_wake     (rsp_wake[2]),
    .rsp_credit   (rsp_credit[2]),
    .mbist_select (mbist_select),
    .mbist_start  (mbist_start),
    .mbist_done   (partition_done[2]),
    .mbist_fail   (partition_fail[11:8]),
    .scan_en      (scan_enable),
    .scan_in      (scan_in[23:16]),
    .scan_out     (partition_scan_out[23:16])
  );

  table_partition u_partition_3 (
    .clk          (clk),
    .rst_n        (rst_n_sync),
    .req_valid    (req_valid[31:24]),
    .req_op       (req_op),
    .req_key      (req_key),
    .req_set      (req_set),
    .req_payload  (req_payload),
    .req_wake     (req_wake[3]),
    .req_credit   (req_credit[3]),
    .rsp_valid    (rsp_valid[3]),
    .rsp_kind     (rsp_kind[7:6]),
    .rsp_hit      (rsp_hit[15:12]),
    .rsp_payload  (rsp_payload[127:96]),
    .rsp_row      (rsp_row[511:384]),
    .rsp_wake     (rsp_wake[3]),
    .rsp_credit   (rsp_credit[3]),
    .mbist_select (mbist_select),
    .mbist_start  (mbist_start),
    .mbist_done   (partition_done[3]),
    .mbist_fail   (partition_fail[15:12]),
    .scan_en      (scan_enable),
    .scan_in      (scan_in[31:24]),
    .scan_out     (partition_scan_out[31:24])
  );

  // ---------------------------------------------------------------- match emission and output buffer
  hje_emission u_emission (
    .clk            (emission_clk),
    .rst_n          (rst_n_sync),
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
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .bist_select    (mbist_select),
    .bist_en        (outbuf_bist_en),
    .bist_we        (outbuf_bist_we),
    .bist_addr      (outbuf_bist_addr),
    .bist_wdata     (outbuf_bist_wdata),
    .bist_rdata     (outbuf_bist_rdata),
    .busy           (emission_busy),
    .settled        (emission_settled)
  );

  // ---------------------------------------------------------------- memory BIST
  hje_mbist_ctrl u_mbist_ctrl (
    .clk                (clk),
    .rst_n              (rst_n_sync),
    .mbist_request      (mbist_request),
    .input_hold         (input_hold),
    .input_hold_next    (input_hold_next),
    .front_settled      (front_settled),
    .emission_settled   (emission_settled),
    .rsp_wake           (rsp_wake),
    .mbist_select       (mbist_select),
    .mbist_start        (mbist_start),
    .partition_done     (partition_done),
    .partition_fail     (partition_fail),
    .context_bist_en    (context_bist_en),
    .context_bist_we    (context_bist_we),
    .context_bist_addr  (context_bist_addr),
    .context_bist_wdata (context_bist_wdata),
    .context_bist_rdata (context_bist_rdata),
    .outbuf_bist_en     (outbuf_bist_en),
    .outbuf_bist_we     (outbuf_bist_we),
    .outbuf_bist_addr   (outbuf_bist_addr),
    .outbuf_bist_wdata  (outbuf_bist_wdata),
    .outbuf_bist_rdata  (outbuf_bist_rdata),
    .mbist_done         (mbist_done),
    .mbist_fail         (mbist_fail)
  );

  // ---------------------------------------------------------------- scan outputs
  // Layout puts each top segment ahead of its partition's scan_in pin;
  // this gate holds scan_out at 0 outside SCAN_MODE.
  assign scan_out = partition_scan_out & {32{test_mode}};

  // ---------------------------------------------------------------- wake, gate and credit checks
  // Checks start at the first reset, because simulation from a random
  // start holds arbitrary state until then, and stop in test mode until
  // the core reset that follows it, because shifting the chains of a
  // layout fills queues and credits with chain bits. The flag is not
  // logic of the design: only the checks read it, and synthesis drops it.
  bit checks_armed;

  initial checks_armed = 1'b0;

  always @(posedge clk)
    if (test_mode)
      checks_armed <= 1'b0;
    else if (rst_n_sync == 1'b0)
      checks_armed <= 1'b1;

  // the emitter's receive entries of each partition never overflow
  for (genvar p = 0; p < 4; p++) begin : g_receive_check
    assert property (@(posedge clk) disable iff (rst_n_sync !== 1'b1 || !checks_armed)
      !(u_emission.u_emitter.g_lane[p].u_lane.rsp_valid &&
        !u_emission.u_emitter.g_lane[p].u_lane.active_load &&
        u_emission.u_emitter.g_lane[p].u_lane.fill == 3'(hje_pkg::RSP_CREDITS)))
      else $error("receive entries of partition %0d overflow", p);
  end

  // the dispatch's credits of each partition stay within 0 to 32
  for (genvar p = 0; p < 4; p++) begin : g_credit_check
    assert property (@(posedge clk) disable iff (rst_n_sync !== 1'b1 || !checks_armed)
      ({1'b0, u_front.u_hash_dispatch.credits[p]} + {6'd0, req_credit[p]} >= {3'd0, u_front.u_hash_dispatch.sent[p]}) &&
      ({1'b0, u_front.u_hash_dispatch.credits[p]} + {6'd0, req_credit[p]} - {3'd0, u_front.u_hash_dispatch.sent[p]} <= 7'(hje_pkg::REQ_CREDITS)))
      else $error("request credits of partition %0d out of range", p);
  end

  for (genvar p = 0; p < 4; p++) begin : g_wake_check
    assert property (@(posedge clk) disable iff (rst_n_sync !== 1'b1 || !checks_armed)
      (|req_valid[8*p +: 8]) |-> $past(req_wake[p]))
      else $error("req_valid to partition %0d without req_wake", p);

    assert property (@(posedge clk) disable iff (rst_n_sync !== 1'b1 || !checks_armed)
      rsp_valid[p] |-> $past(rsp_wake[p]))
      else $error("rsp_valid from partition %0d without rsp_wake", p);
  end

  // each tag free list releases only words that are out, and allocates
  // from its head, on the front's gated clock
  for (genvar m = 0; m < 2; m++) begin : g_tag_check
    assert property (@(posedge u_front.g_tags[m].u_tag_free_list.clk) disable iff (rst_n_sync !== 1'b1 || !checks_armed)
      u_front.g_tags[m].u_tag_free_list.release_valid |->
        !u_front.g_tags[m].u_tag_free_list.free_words[u_front.g_tags[m].u_tag_free_list.release_word] &&
        !(u_front.g_tags[m].u_tag_free_list.head_valid &&
          u_front.g_tags[m].u_tag_free_list.head_word == u_front.g_tags[m].u_tag_free_list.release_word) &&
        !(u_front.g_tags[m].u_tag_free_list.next_valid &&
          u_front.g_tags[m].u_tag_free_list.next_word == u_front.g_tags[m].u_tag_free_list.release_word))
      else $error("tag list %0d releases a word that is free", m);

    assert property (@(posedge u_front.g_tags[m].u_tag_free_list.clk) disable iff (rst_n_sync !== 1'b1 || !checks_armed)
      u_front.g_tags[m].u_tag_free_list.allocate |->
        u_front.g_tags[m].u_tag_free_list.head_valid &&
        !u_front.g_tags[m].u_tag_free_list.free_words[u_front.g_tags[m].u_tag_free_list.head_word])
      else $error("tag list %0d allocates other than a free head word", m);
  end

  assert property (@(posedge clk) disable iff (rst_n_sync !== 1'b1 || !checks_armed)
    u_front.beat_take |-> front_enable)
    else $error("decode clock gated while a beat enters the branch");

  assert property (@(posedge clk) disable iff (rst_n_sync !== 1'b1 || !checks_armed)
    (|rsp_valid || m_axis_tvalid) |-> emission_enable)
    else $error("emission clock gated with a result or beat pending");

endmodule
