// ======================================================================
// fakeram7_64x256.v : simulation model of the 64x256 output RAM
// ======================================================================

module fakeram7_64x256 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [5:0]   addr_in,
  input      [255:0] wd_in,
  output reg [255:0] rd_out
);

  localparam ADDRESS_BITS = 6;
  localparam DATA_BITS    = 256;

  reg [255:0] memory [0:63];

`include "models/ram_fault.svh"

  // ---------------------------------------------------------------- access
  // Read before write: a write cycle returns the old word.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in] | ((stuck_cell && addr_in == STUCK_WORD) ? STUCK_MASK : 256'h0);
      if (we_in)
        memory[addr_in] <= wd_in;
      if (we_in && coupled && addr_in == AGGRESSOR_WORD)
        memory[VICTIM_WORD] <= wd_in;
      if (we_in && rise_coupled && addr_in == RISE_WORD && memory[RISE_WORD] == 0 && wd_in != 0)
        memory[RISE_VICTIM] <= {DATA_BITS{1'b1}};
    end
  end

endmodule
