// ======================================================================
// hje_config.sv : configuration fields and status flags
// ======================================================================

module hje_config (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         beat_take,
  input  logic [255:0] beat_data,
  input  logic         beat_last,
  input  logic         beat_user,
  output logic         beat_bad,

  output logic [4:0]   key_width,
  output logic         run_length,
  output logic         probe,
  output logic [31:0]  item_count,
  output logic [71:0]  item_offsets,

  input  logic         format_set,
  input  logic         overflow_set,
  input  logic         flags_clear,
  output logic         format_error,
  output logic         overflow
);

  // ---------------------------------------------------------------- beat fields
  localparam int FIELD_WIDTH      = 0;
  localparam int FIELD_ENCODING   = 5;
  localparam int FIELD_PHASE      = 6;
  localparam int FIELD_ITEM_COUNT = 64;

  logic       apply;
  logic [5:0] item_size;
  logic [8:0] item_size_wide;
  logic [8:0] offsets [1:8];

  // Bit 9 is left out of the reserved bits, because the driver sets it
  // on the last configuration beat of a query.
  assign beat_bad = beat_user & (~beat_last | (|beat_data[31:10]) | (|beat_data[255:96]));
  assign apply    = beat_take & beat_user & ~beat_bad;

  // ---------------------------------------------------------------- item offsets
  // Multiples of the item size are kept ready, so the decoder never
  // multiplies in its pointer loop.
  assign item_size      = {1'b0, beat_data[FIELD_WIDTH +: 5]} + 6'd1 + (beat_data[FIELD_ENCODING] ? 6'd16 : 6'd0);
  assign item_size_wide = {3'b000, item_size};

  always_comb begin
    offsets[1] = item_size_wide;
    offsets[2] = item_size_wide << 1;
    offsets[3] = (item_size_wide << 1) + item_size_wide;
    offsets[4] = item_size_wide << 2;
    offsets[5] = (item_size_wide << 2) + item_size_wide;
    offsets[6] = (item_size_wide << 2) + (item_size_wide << 1);
    offsets[7] = (item_size_wide << 3) - item_size_wide;
    offsets[8] = item_size_wide << 3;
  end

  // ---------------------------------------------------------------- fields
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_width    <= 5'd31;
      run_length   <= 1'b0;
      probe        <= 1'b0;
      item_count   <= 32'd8;
      item_offsets <= {9'd256, 9'd224, 9'd192, 9'd160, 9'd128, 9'd96, 9'd64, 9'd32};
    end
    else if (apply) begin
      key_width    <= beat_data[FIELD_WIDTH +: 5];
      run_length   <= beat_data[FIELD_ENCODING];
      probe        <= beat_data[FIELD_PHASE];
      item_count   <= beat_data[FIELD_ITEM_COUNT +: 32];
      item_offsets <= {offsets[8], offsets[7], offsets[6], offsets[5],
                       offsets[4], offsets[3], offsets[2], offsets[1]};
    end
  end

  // ---------------------------------------------------------------- status flags
  // The clear of a late configuration beat follows its own format error.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      format_error <= 1'b0;
      overflow     <= 1'b0;
    end
    else if (flags_clear) begin
      format_error <= 1'b0;
      overflow     <= 1'b0;
    end
    else begin
      format_error <= format_error | format_set;
      overflow     <= overflow | overflow_set;
    end
  end

endmodule
