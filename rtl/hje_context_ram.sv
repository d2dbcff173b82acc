// ======================================================================
// hje_context_ram.sv : run context memory wrapper with MBIST multiplexer
// ======================================================================

module hje_context_ram (
  input  logic        wclk,
  input  logic        rclk,

  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_mask,
  input  logic [63:0] wr_data,

  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,

  input  logic        bist_select,
  input  logic        bist_en,
  input  logic        bist_we,
  input  logic [6:0]  bist_addr,
  input  logic [63:0] bist_wdata,
  output logic [63:0] bist_rdata
);

  logic        ram_wen;
  logic [6:0]  ram_waddr;
  logic [63:0] ram_wmask;
  logic [63:0] ram_wdata;
  logic        ram_ren;
  logic [6:0]  ram_raddr;
  logic [63:0] ram_rdata;

  // ---------------------------------------------------------------- test multiplexer
  assign ram_wen   = bist_select ? (bist_en & bist_we)  : wr_en;
  assign ram_waddr = bist_select ? bist_addr            : wr_addr;
  assign ram_wmask = bist_select ? '1                   : wr_mask;
  assign ram_wdata = bist_select ? bist_wdata           : wr_data;
  assign ram_ren   = bist_select ? (bist_en & ~bist_we) : rd_en;
  assign ram_raddr = bist_select ? bist_addr            : rd_addr;

  // ---------------------------------------------------------------- macro
  fakeregfile_128x64 u_ram (
    .wclk      (wclk),
    .waddr_in  (ram_waddr),
    .wen_in    (ram_wen),
    .wmask_in  (ram_wmask),
    .wdata_in  (ram_wdata),
    .rclk      (rclk),
    .raddr_in  (ram_raddr),
    .ren_in    (ram_ren),
    .rdata_out (ram_rdata)
  );

  assign rd_data    = ram_rdata;
  assign bist_rdata = ram_rdata;

endmodule
