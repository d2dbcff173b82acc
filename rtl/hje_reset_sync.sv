// ======================================================================
// hje_reset_sync.sv : core reset synchronizer
// ======================================================================

module hje_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic reset_request,
  output logic rst_n_sync,
  output logic rst_n_next
);

  logic rst_n_core;

  // Both edges are synchronized: every core flop resets synchronously,
  // because the kit's scan flops have no asynchronous reset.
  hje_sync_bit u_sync (
    .clk      (clk),
    .async_in (rst_n_async & ~reset_request),
    .sync_out (rst_n_next)
  );

  // The core takes the reset one flop after the synchronizer, so that
  // registered ready flags, which take the synchronizer's output, drop
  // in the same cycle as the core enters reset.
  always_ff @(posedge clk) begin
    rst_n_core <= rst_n_next;
  end

  assign rst_n_sync = rst_n_core;

endmodule
