// ======================================================================
// hje_static_buf.sv : kit buffer on a static control net
// ======================================================================

module hje_static_buf (
  input  logic a,
  output logic y
);

  BUFx2_ASAP7_75t_L u_buf (
    .A (a),
    .Y (y)
  );

endmodule
