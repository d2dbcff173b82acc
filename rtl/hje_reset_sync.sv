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

  // ---------------------------------------------------------------- request hold
  // A request from the TAP can end before any clk edge. It sets both
  // flops at once, and they clear one a cycle after it ends, so the
  // synchronizer sees it for at least one whole cycle. These two flops
  // stay out of the scan chains: scan flops have no set, and a shifted
  // value must never clear a request.
  logic request_hold;
  logic request_seen;

  always_ff @(posedge clk or posedge reset_request) begin
    if (reset_request) begin
      request_hold <= 1'b1;
      request_seen <= 1'b1;
    end else begin
      request_hold <= 1'b0;
      request_seen <= request_hold;
    end
  end

  // ---------------------------------------------------------------- synchronizer
  logic rst_n_core;

  // Both edges are synchronized: every core flop resets synchronously,
  // because the kit's scan flops have no asynchronous reset.
  hje_sync_bit u_sync (
    .clk      (clk),
    .async_in (rst_n_async & ~request_seen),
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
