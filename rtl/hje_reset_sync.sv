// ======================================================================
// hje_reset_sync.sv : core reset synchronizer
// ======================================================================

module hje_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic reset_request,
  output logic rst_n_sync
);

  // Both edges are synchronized: every core flop resets synchronously,
  // because the kit's scan flops have no asynchronous reset.
  hje_sync_bit u_sync (
    .clk      (clk),
    .async_in (rst_n_async & ~reset_request),
    .sync_out (rst_n_sync)
  );

endmodule
