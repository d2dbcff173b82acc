// ======================================================================
// hje_slot_select.sv : sixteen candidates to four output slots
// ======================================================================

module hje_slot_select (
  input  logic [15:0] offer,
  input  logic [11:0] offer_count,
  input  logic [1:0]  first,
  input  logic        space,
  output logic [15:0] take,
  output logic [63:0] pick,
  output logic [2:0]  pairs
);

  logic [2:0] count    [4];
  logic [1:0] rank     [16];
  logic [1:0] order    [4];
  logic [3:0] base     [4];
  logic [3:0] position [16];
  logic [4:0] total;

  // ---------------------------------------------------------------- counts and ranks
  // The lanes keep their offer counts in flops to shorten the prefix.
  always_comb
    for (int p = 0; p < 4; p++) begin
      count[p] = offer_count[3*p +: 3];
      rank[4*p] = 2'd0;
      for (int w = 1; w < 4; w++)
        rank[4*p+w] = rank[4*p+w-1] + 2'(offer[4*p+w-1]);
    end

  // ---------------------------------------------------------------- rotated prefix
  always_comb begin
    for (int p = 0; p < 4; p++)
      order[p] = 2'(p) - first;
    for (int p = 0; p < 4; p++) begin
      base[p] = '0;
      for (int q = 0; q < 4; q++)
        if (order[q] < order[p])
          base[p] = base[p] + {1'b0, count[q]};
    end
  end

  // ---------------------------------------------------------------- slots
  always_comb begin
    for (int c = 0; c < 16; c++) begin
      position[c] = base[c/4] + {2'b0, rank[c]};
      take[c]     = space & offer[c] & (position[c] < 4'd4);
      for (int s = 0; s < 4; s++)
        pick[16*s+c] = take[c] & (position[c][1:0] == 2'(s));
    end
  end

  assign total = {2'b0, count[0]} + {2'b0, count[1]} + {2'b0, count[2]} + {2'b0, count[3]};
  assign pairs = !space           ? 3'd0 :
                 (total > 5'd4)   ? 3'd4 :
                                    total[2:0];

endmodule
