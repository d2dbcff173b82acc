// ======================================================================
// hje_outbuf_ram.sv : output buffer bank with MBIST access
// ======================================================================

module hje_outbuf_ram (
  input  logic         clk,

  input  logic         en,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata,

  input  logic         bist_select,
  input  logic         bist_en,
  input  logic         bist_we,
  input  logic [5:0]   bist_addr,
  input  logic [255:0] bist_wdata,
  output logic [255:0] bist_rdata
);

  logic         ram_ce;
  logic         ram_we;
  logic [5:0]   ram_addr;
  logic [255:0] ram_wdata;
  logic [255:0] ram_rdata;

  assign ram_ce    = bist_select ? bist_en    : en;
  assign ram_we    = bist_select ? bist_we    : we;
  assign ram_addr  = bist_select ? bist_addr  : addr;
  assign ram_wdata = bist_select ? bist_wdata : wdata;

  fakeram7_64x256 u_ram (
    .clk     (clk),
    .ce_in   (ram_ce),
    .we_in   (ram_we),
    .addr_in (ram_addr),
    .wd_in   (ram_wdata),
    .rd_out  (ram_rdata)
  );

  assign rdata      = ram_rdata;
  assign bist_rdata = ram_rdata;

endmodule
