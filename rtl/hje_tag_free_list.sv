// ======================================================================
// hje_tag_free_list.sv : free list of 128 run context words
// ======================================================================

module hje_tag_free_list (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       allocate,
  output logic       head_valid,
  output logic [6:0] head_word,

  input  logic       release_valid,
  input  logic [6:0] release_word,

  output logic       all_free,
  output logic       one_out,
  output logic       busy
);

  localparam int WORDS = 128;

  logic [WORDS-1:0] free_words;
  logic [WORDS-1:0] first_mask;
  logic [6:0]       first_word;
  logic             first_valid;
  logic             next_valid;
  logic [6:0]       next_word;
  logic             fill;
  logic             fill_valid;
  logic [7:0]       outstanding;

  // ---------------------------------------------------------------- first free word
  always_comb begin
    first_mask  = '0;
    first_word  = '0;
    first_valid = 1'b0;
    for (int i = WORDS - 1; i >= 0; i--) begin
      if (free_words[i]) begin
        first_word = 7'(i);
        first_valid = 1'b1;
      end
    end
    first_mask[first_word] = first_valid;
  end

  // ---------------------------------------------------------------- two-word queue
  // The queue refills whenever its second place is empty, so the search and
  // the bitmap never wait for the late allocation of this cycle.
  assign fill       = ~next_valid;
  assign fill_valid = fill & first_valid;

  // The word is decoded only on a release, because the emitter leaves it
  // unknown until its first one.
  logic [WORDS-1:0] release_mask;

  assign release_mask = release_valid ? (WORDS'(1) << release_word) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_words <= '1;
      head_valid <= 1'b0;
      next_valid <= 1'b0;
    end
    else begin
      free_words <= (free_words & ~(fill ? first_mask : '0)) | release_mask;
      if (allocate) begin
        head_valid <= next_valid | fill_valid;
        next_valid <= 1'b0;
      end
      else begin
        head_valid <= head_valid | fill_valid;
        next_valid <= next_valid | (head_valid & fill_valid);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (allocate)
      head_word <= next_valid ? next_word : first_word;
    else if (!head_valid)
      head_word <= first_word;

    if (!allocate && head_valid && fill_valid)
      next_word <= first_word;
  end

  // ---------------------------------------------------------------- words in use
  logic [7:0] outstanding_held;
  logic [7:0] outstanding_taken;

  assign outstanding_held  = outstanding - {7'd0, release_valid};
  assign outstanding_taken = outstanding_held + 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n)
      outstanding <= '0;
    else
      outstanding <= allocate ? outstanding_taken : outstanding_held;
  end

  assign all_free = outstanding == 8'd0;
  assign one_out  = outstanding == 8'd1;
  assign busy     = fill & (|free_words);

endmodule
