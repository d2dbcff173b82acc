// ======================================================================
// hje_bank.sv : table bank wrapper with MBIST multiplexer
// ======================================================================

module hje_bank (
  input  logic        clk,

  input  logic        en,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,

  input  logic        bist_select,
  input  logic        bist_en,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_wdata,
  output logic [63:0] bist_rdata
);

  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [63:0] ram_wdata;
  logic [63:0] ram_rdata;

  // ---------------------------------------------------------------- test multiplexer
  assign ram_ce    = bist_select ? bist_en    : en;
  assign ram_we    = bist_select ? bist_we    : we;
  assign ram_addr  = bist_select ? bist_addr  : addr;
  assign ram_wdata = bist_select ? bist_wdata : wdata;

  // ---------------------------------------------------------------- macro
  fakeram_256x64 u_ram (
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
