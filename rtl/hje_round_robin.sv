// ======================================================================
// hje_round_robin.sv : four-way rotating priority arbiter
// ======================================================================

module hje_round_robin (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] request,
  output logic [3:0] grant
);

  logic [1:0] first;
  logic [1:0] index;
  logic [1:0] winner;
  logic       found;

  // ---------------------------------------------------------------- grant
  always_comb begin
    grant  = '0;
    winner = first;
    found  = 1'b0;
    for (int k = 0; k < 4; k++) begin
      index = first + 2'(k);
      if (request[index] && !found) begin
        grant[index] = 1'b1;
        winner       = index;
        found        = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------- priority
  always_ff @(posedge clk)
    if (!rst_n)
      first <= '0;
    else if (found)
      first <= winner + 2'd1;

endmodule
