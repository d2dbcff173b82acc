// ======================================================================
// neuquen_hje_ports.svh : top-level port signals and the dut instance
// ======================================================================

// The including module sets RST_N_START, TRST_N_START and TREADY_START
// first. They are declaration values, not assignments at time 0, so no
// reset edge is seen before the bench drives one.

  // ---------------------------------------------------------------- ports
  logic         clk           = 1'b0;
  logic         rst_n         = RST_N_START;
  logic [255:0] s_axis_tdata  = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         s_axis_tlast  = 1'b0;
  logic         s_axis_tuser  = 1'b0;
  logic [255:0] m_axis_tdata;
  logic [31:0]  m_axis_tkeep;
  logic         m_axis_tvalid;
  logic         m_axis_tready = TREADY_START;
  logic         m_axis_tlast;
  logic [1:0]   m_axis_tuser;
  logic         tck           = 1'b0;
  logic         tms           = 1'b1;
  logic         tdi           = 1'b0;
  logic         tdo;
  logic         trst_n        = TRST_N_START;
  logic         scan_en       = 1'b0;
  logic [31:0]  scan_in       = '0;
  logic [31:0]  scan_out;

  // ---------------------------------------------------------------- design
  neuquen_hje dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .trst_n        (trst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
