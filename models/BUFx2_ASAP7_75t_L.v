// ======================================================================
// BUFx2_ASAP7_75t_L.v : simulation model of the kit's buffer
// ======================================================================

module BUFx2_ASAP7_75t_L (
  input  A,
  output Y
);

  assign Y = A;

endmodule
