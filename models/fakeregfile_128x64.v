// ======================================================================
// fakeregfile_128x64.v : simulation model of the run context macro
// ======================================================================

module fakeregfile_128x64 (
  input             wclk,
  input      [6:0]  waddr_in,
  input             wen_in,
  input      [63:0] wmask_in,
  input      [63:0] wdata_in,
  input             rclk,
  input      [6:0]  raddr_in,
  input             ren_in,
  output reg [63:0] rdata_out
);

  localparam ADDRESS_BITS = 7;
  localparam DATA_BITS    = 64;

  reg [63:0] memory [0:127];

`include "models/ram_fault.svh"

  // ---------------------------------------------------------------- write port
  // Only the bits selected by wmask_in change. The update is nonblocking,
  // so a read at the same edge returns the old word.
  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    if (wen_in && coupled && waddr_in == AGGRESSOR_WORD)
      memory[VICTIM_WORD] <= (memory[VICTIM_WORD] & ~wmask_in) | (wdata_in & wmask_in);
    if (wen_in && rise_coupled && waddr_in == RISE_WORD && memory[RISE_WORD] == 0 && (wdata_in & wmask_in) != 0)
      memory[RISE_VICTIM] <= {DATA_BITS{1'b1}};
  end

  // ---------------------------------------------------------------- read port
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= memory[raddr_in] | ((stuck_cell && raddr_in == STUCK_WORD) ? STUCK_MASK : 64'h0);
  end

endmodule
