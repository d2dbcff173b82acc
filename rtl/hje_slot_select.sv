// ======================================================================
// hje_slot_select.sv : sixteen candidates to four output slots
// ======================================================================

module hje_slot_select (
  input  logic [15:0] offer,
  input  logic [15:0] offer_level,
  input  logic [3:0]  first,
  input  logic        space,
  output logic [15:0] take,
  output logic [3:0]  clear,
  output logic [15:0] level_left,
  output logic [63:0] pick,
  output logic [2:0]  pairs
);

  // Counts are thermometer codes (bit k: more than k offers) that
  // saturate at four, so prefix sums are a few AND-OR levels, not adders.
  function automatic logic [3:0] level_sum(input logic [3:0] a, input logic [3:0] b);
    for (int k = 0; k < 4; k++) begin
      level_sum[k] = a[k] | b[k];
      for (int i = 0; i < k; i++)
        level_sum[k] = level_sum[k] | (a[i] & b[k-1-i]);
    end
  endfunction

  logic [3:0] level      [4];
  logic [3:0] base_level [4];
  logic [3:0] over;
  logic [3:0] base_hot   [4];
  logic [1:0] rank       [16];
  logic [3:0] total;

  // ---------------------------------------------------------------- ranks inside a lane
  always_comb
    for (int p = 0; p < 4; p++) begin
      level[p]    = offer_level[4*p +: 4];
      rank[4*p]   = 2'd0;
      for (int w = 1; w < 4; w++)
        rank[4*p+w] = rank[4*p+w-1] + 2'(offer[4*p+w-1]);
    end

  // ---------------------------------------------------------------- rotated prefix
  // Lane p starts after the lanes from the first one up to p-1. The
  // rotation only masks the counts, so the sums start from the flops.
  always_comb
    for (int p = 0; p < 4; p++) begin
      base_level[p] = level_sum(level_sum(level[(p+3)%4] & {4{~first[p]}},
                                          level[(p+2)%4] & {4{first[(p+2)%4] | first[(p+1)%4]}}),
                                level[(p+1)%4] & {4{first[(p+1)%4]}});
      base_hot[p][0] = ~base_level[p][0];
      for (int j = 1; j < 4; j++)
        base_hot[p][j] = base_level[p][j-1] & ~base_level[p][j];
    end

  // ---------------------------------------------------------------- lanes granted whole
  always_comb
    for (int p = 0; p < 4; p++) begin
      over[p] = 1'b0;
      for (int i = 0; i < 4; i++)
        over[p] = over[p] | (base_level[p][i] & level[p][3-i]);
      clear[p] = ~level[p][0] | (space & ~over[p]);
    end

  // Grants take a lane's offers from the front, so the count left is
  // the count shifted down by the slots that the lane got (four less
  // its base).
  always_comb
    for (int p = 0; p < 4; p++) begin
      level_left[4*p +: 4] = level[p];
      if (space)
        for (int j = 1; j <= 4; j++)
          if (base_hot[p][4-j])
            level_left[4*p +: 4] = level[p] >> j;
    end

  // ---------------------------------------------------------------- slots
  always_comb
    for (int c = 0; c < 16; c++) begin
      take[c] = space & offer[c] & ~base_level[c/4][3 - rank[c]];
      for (int s = 0; s < 4; s++)
        pick[16*s+c] = space & offer[c] & (rank[c] <= 2'(s)) & base_hot[c/4][2'(s) - rank[c]];
    end

  // ---------------------------------------------------------------- pairs
  assign total = level_sum(level_sum(level[0], level[1]), level_sum(level[2], level[3]));
  assign pairs = !space ? 3'd0 : {total[3], total[1] & ~total[3], (total[0] & ~total[1]) | (total[2] & ~total[3])};

endmodule
