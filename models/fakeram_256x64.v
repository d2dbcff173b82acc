// ======================================================================
// fakeram_256x64.v : simulation model of the 256x64 table macro
// ======================================================================

module fakeram_256x64 (
  input             clk,
  input             ce_in,
  input             we_in,
  input      [7:0]  addr_in,
  input      [63:0] wd_in,
  output reg [63:0] rd_out
);

  localparam ADDRESS_BITS = 8;
  localparam DATA_BITS    = 64;

  reg [63:0] memory [0:255];

`include "models/ram_fault.svh"

  // ---------------------------------------------------------------- array
  // Reads return the old word on a write cycle, and the output holds
  // while ce_in is low.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in] | ((stuck_cell && addr_in == STUCK_WORD) ? STUCK_MASK : 64'h0);
      if (we_in)
        memory[addr_in] <= wd_in;
      if (we_in && coupled && addr_in == AGGRESSOR_WORD)
        memory[VICTIM_WORD] <= wd_in;
      if (we_in && rise_coupled && addr_in == RISE_WORD && memory[RISE_WORD] == 0 && wd_in != 0)
        memory[RISE_VICTIM] <= {DATA_BITS{1'b1}};
    end
  end

endmodule
