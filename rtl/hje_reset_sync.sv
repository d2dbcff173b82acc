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

  logic stage_1;
  logic stage_2;

  // Both edges are synchronized: every core flop resets synchronously,
  // because the kit's scan flops have no asynchronous reset. The first
  // stage is the reset of the next cycle, which registered ready flags
  // take so that they drop together with the core.
  always_ff @(posedge clk) begin
    stage_1 <= rst_n_async & ~reset_request;
    stage_2 <= stage_1;
  end

  assign rst_n_sync = stage_2;
  assign rst_n_next = stage_1;

endmodule
