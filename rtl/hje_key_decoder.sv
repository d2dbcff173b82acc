// ======================================================================
// hje_key_decoder.sv : unpacks keys and run-length pairs from beats
// ======================================================================

module hje_key_decoder (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic         beat_last,
  input  logic         beat_user,
  input  logic         beat_bad,
  output logic         beat_ready,

  input  logic [4:0]   key_width,
  input  logic         run_length,
  input  logic         probe,
  input  logic [31:0]  item_count,
  input  logic [71:0]  item_offsets,

  output logic         bundle_valid,
  input  logic         bundle_take,
  output logic [7:0]   bundle_lanes,
  output logic [7:0]   bundle_single_row,
  output logic [255:0] bundle_key,
  output logic [127:0] bundle_length,
  output logic         bundle_run_length,
  output logic         bundle_probe,
  output logic         bundle_end,
  output logic         bundle_short,
  output logic         bundle_config,
  output logic         bundle_late,
  output logic         bundle_bad,
  output logic         bundle_clear,
  output logic         bundle_set_base,
  output logic [31:0]  bundle_base_row,

  output logic         busy
);

  localparam int LANES = hje_pkg::LANES;

  // ================================================================
  // Window: two beats, pointer into the low one
  // ================================================================

  logic         low_valid;
  logic [255:0] low_data;
  logic         low_last;
  logic         low_config;
  logic         low_late;
  logic         low_bad;
  logic         low_first;
  logic         high_valid;
  logic [255:0] high_data;
  logic         high_last;
  logic         high_config;
  logic         high_late;
  logic         high_bad;
  logic         high_first;
  logic [7:0]   pointer;
  logic [31:0]  items_left;
  logic         input_open;

  // fields of the packet in the low beat
  logic [4:0]   packet_width;
  logic         packet_run_length;
  logic         packet_probe;
  logic [31:0]  packet_item_count;
  logic [71:0]  packet_offsets;

  logic         beat_take;
  logic         beat_late;
  logic         beat_first;

  assign beat_ready = ~low_valid | ~high_valid;
  assign beat_take  = beat_valid & beat_ready;
  assign beat_late  = beat_user & input_open;
  assign beat_first = ~beat_user & ~input_open;

  // ---------------------------------------------------------------- effective window
  // An empty window reads the input register directly, and a window with
  // one beat borrows the input register as its high half.
  logic         window_valid;
  logic [255:0] window_low;
  logic         window_last;
  logic         window_config;
  logic         window_late;
  logic         window_bad;
  logic         window_first;
  logic         window_high_valid;
  logic [255:0] window_high;
  logic         window_high_data;
  logic         high_usable;

  assign window_valid      = low_valid | beat_valid;
  assign window_low        = low_valid ? low_data   : beat_data;
  assign window_last       = low_valid ? low_last   : beat_last;
  assign window_config     = low_valid ? low_config : beat_user;
  assign window_late       = low_valid ? low_late   : beat_late;
  assign window_bad        = low_valid ? low_bad    : beat_bad;
  assign window_first      = low_valid ? low_first  : beat_first;
  assign window_high_valid = low_valid & (high_valid | beat_valid);
  assign window_high       = high_valid ? high_data : beat_data;
  assign window_high_data  = high_valid ? ~high_config : ~beat_user;
  assign high_usable       = window_high_valid & window_high_data & ~window_last;

  logic [4:0]   field_width;
  logic         field_run_length;
  logic         field_probe;
  logic [31:0]  field_item_count;
  logic [71:0]  field_offsets;

  assign field_width      = low_valid ? packet_width      : key_width;
  assign field_run_length = low_valid ? packet_run_length : run_length;
  assign field_probe      = low_valid ? packet_probe      : probe;
  assign field_item_count = low_valid ? packet_item_count : item_count;
  assign field_offsets    = low_valid ? packet_offsets    : item_offsets;

  // ---------------------------------------------------------------- items that fit
  logic [31:0] items_due;
  logic [9:0]  reach [0:LANES];
  logic [LANES:1] fits;
  logic [LANES+1:1] enough;
  logic [3:0]  count;
  logic [9:0]  reach_taken;
  logic        crossed;
  logic        done;
  logic        stuck;
  logic        retire;
  logic        packet_end;
  logic        packet_short;
  logic        fire;
  logic        emit;
  logic        stage_1_ready;

  assign items_due = window_first ? field_item_count : items_left;

  // With the high half in use an item may end at bit 511 at most, so that
  // one step never retires both beats.
  always_comb begin
    reach[0] = {2'b00, pointer};
    for (int k = 1; k <= LANES; k++) begin
      reach[k] = {2'b00, pointer} + {1'b0, field_offsets[9*(k-1) +: 9]};
      fits[k]  = high_usable ? (reach[k] < 10'd512) : (reach[k] <= 10'd256);
    end
    for (int k = 1; k <= LANES + 1; k++)
      enough[k] = (|items_due[31:4]) || (items_due[3:0] >= 4'(k));
  end

  always_comb begin
    count = '0;
    for (int k = 1; k <= LANES; k++)
      if (fits[k] && enough[k])
        count = 4'(k);
    reach_taken = reach[count];
  end

  assign crossed = reach_taken[9] | reach_taken[8];
  assign done    = ~enough[count + 4'd1];
  assign stuck   = ~done & (count != 4'd8);

  always_comb begin
    if (window_config) begin
      retire       = 1'b1;
      packet_end   = window_late;
      packet_short = window_late & (items_left != 32'd0);
    end
    else begin
      retire       = done | crossed | (stuck & (window_last | window_high_valid));
      packet_end   = window_last & retire;
      packet_short = window_last & retire & ~done;
    end
  end

  assign fire = window_valid & stage_1_ready;
  assign emit = fire & ((count != 4'd0) | packet_end | window_config);

  // ---------------------------------------------------------------- window update
  logic consumed;

  assign consumed = fire & retire;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_valid  <= 1'b0;
      high_valid <= 1'b0;
      input_open <= 1'b0;
      pointer    <= '0;
      items_left <= '0;
    end
    else begin
      if (!low_valid) begin
        low_valid <= beat_valid & ~consumed;
      end
      else if (consumed) begin
        low_valid  <= high_valid | beat_valid;
        high_valid <= 1'b0;
      end
      else if (!high_valid) begin
        high_valid <= beat_valid;
      end

      if (beat_take)
        input_open <= ~beat_user & ~beat_last;

      if (fire) begin
        if (!window_config)
          items_left <= items_due - {28'd0, count};
        if (retire)
          pointer <= (crossed & ~done) ? reach_taken[7:0] : 8'd0;
        else
          pointer <= reach_taken[7:0];
      end
    end
  end

  // Fields are copied from the configuration whenever a beat enters the
  // low half. No configuration beat can be taken between a data beat and
  // that copy, because the high half is full while the beat waits there.
  logic low_load_input;
  logic low_load_high;
  logic high_load_input;

  assign low_load_input  = beat_valid & ((~low_valid & ~consumed) | (low_valid & consumed & ~high_valid));
  assign low_load_high   = low_valid & consumed & high_valid;
  assign high_load_input = low_valid & ~consumed & ~high_valid & beat_valid;

  always_ff @(posedge clk) begin
    if (low_load_high) begin
      low_data   <= high_data;
      low_last   <= high_last;
      low_config <= high_config;
      low_late   <= high_late;
      low_bad    <= high_bad;
      low_first  <= high_first;
    end
    else if (low_load_input) begin
      low_data   <= beat_data;
      low_last   <= beat_last;
      low_config <= beat_user;
      low_late   <= beat_late;
      low_bad    <= beat_bad;
      low_first  <= beat_first & (low_valid | ~fire);
    end
    else if (fire) begin
      low_first  <= 1'b0;
    end

    if (low_load_high | low_load_input) begin
      packet_width      <= key_width;
      packet_run_length <= run_length;
      packet_probe      <= probe;
      packet_item_count <= item_count;
      packet_offsets    <= item_offsets;
    end

    if (high_load_input) begin
      high_data   <= beat_data;
      high_last   <= beat_last;
      high_config <= beat_user;
      high_late   <= beat_late;
      high_bad    <= beat_bad;
      high_first  <= beat_first;
    end
  end

  // ================================================================
  // Stage 1: align the window to the first item
  // ================================================================

  localparam int SPAN = 384;

  logic             stage_1_valid;
  logic [SPAN-1:0]  stage_1_window;
  logic [3:0]       stage_1_count;
  logic [62:0]      stage_1_offsets;
  logic [4:0]       stage_1_width;
  logic [5:0]       stage_1_key_bits;
  logic             stage_1_run_length;
  logic             stage_1_probe;
  logic             stage_1_end;
  logic             stage_1_short;
  logic             stage_1_config;
  logic             stage_1_late;
  logic             stage_1_bad;
  logic             stage_1_clear;
  logic             stage_1_set_base;
  logic [31:0]      stage_1_base_row;
  logic [SPAN-1:0]  window_shifted;
  logic             stage_2_accept;

  assign window_shifted = SPAN'({window_high, window_low} >> pointer);
  assign stage_1_ready  = ~stage_1_valid | stage_2_accept;

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage_1_valid <= 1'b0;
    else if (stage_1_ready)
      stage_1_valid <= emit;
  end

  always_ff @(posedge clk) begin
    if (stage_1_ready & emit) begin
      stage_1_window     <= window_shifted;
      stage_1_count      <= window_config ? 4'd0 : count;
      stage_1_offsets    <= field_offsets[62:0];
      stage_1_width      <= field_width;
      stage_1_key_bits   <= {1'b0, field_width} + 6'd1;
      stage_1_run_length <= field_run_length;
      stage_1_probe      <= field_probe;
      stage_1_end        <= packet_end;
      stage_1_short      <= packet_short;
      stage_1_config     <= window_config;
      stage_1_late       <= window_late;
      stage_1_bad        <= window_bad;
      stage_1_clear      <= window_low[7];
      stage_1_set_base   <= window_low[8];
      stage_1_base_row   <= window_low[63:32];
    end
  end

  // ================================================================
  // Stage 2: cut out eight items
  // ================================================================

  logic [LANES-1:0]  item_lanes;
  logic [LANES-1:0]  item_single;
  logic [255:0]      item_key;
  logic [127:0]      item_length;
  logic [31:0]       key_mask;
  logic [SPAN-1:0]   item_shifted [0:LANES-1];
  logic [47:0]       item_bits [0:LANES-1];
  logic [47:0]       length_shifted [0:LANES-1];
  logic [15:0]       length_value [0:LANES-1];

  assign key_mask = ~(32'hFFFF_FFFE << stage_1_width);

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      if (k == 0)
        item_shifted[k] = stage_1_window;
      else
        item_shifted[k] = stage_1_window >> stage_1_offsets[9*(k-1) +: 9];
      item_bits[k]      = item_shifted[k][47:0];
      length_shifted[k] = item_bits[k] >> stage_1_key_bits;
      length_value[k]   = stage_1_run_length ? length_shifted[k][15:0] : 16'd1;

      item_key[32*k +: 32]    = item_bits[k][31:0] & key_mask;
      item_length[16*k +: 16] = length_value[k];
      item_lanes[k]           = (4'(k) < stage_1_count) & (length_value[k] != 16'd0);
      item_single[k]          = length_value[k] == 16'd1;
    end
  end

  // ---------------------------------------------------------------- output and spare register
  // The spare register takes a bundle when the collapser holds the main
  // one, so stage 1 only looks at a flop to move on.
  logic             spare_valid;
  logic [LANES-1:0] spare_lanes;
  logic [LANES-1:0] spare_single_row;
  logic [255:0]     spare_key;
  logic [127:0]     spare_length;
  logic             spare_run_length;
  logic             spare_probe;
  logic             spare_end;
  logic             spare_short;
  logic             spare_config;
  logic             spare_late;
  logic             spare_bad;
  logic             spare_clear;
  logic             spare_set_base;
  logic [31:0]      spare_base_row;
  logic             stage_2_push;
  logic             main_free;

  assign stage_2_accept = ~spare_valid;
  assign stage_2_push   = stage_1_valid & stage_2_accept;
  assign main_free      = ~bundle_valid | bundle_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bundle_valid <= 1'b0;
      spare_valid  <= 1'b0;
    end
    else begin
      if (main_free)
        bundle_valid <= spare_valid | stage_2_push;
      spare_valid <= spare_valid ? ~main_free : (stage_2_push & ~main_free);
    end
  end

  always_ff @(posedge clk) begin
    if (main_free & spare_valid) begin
      bundle_lanes      <= spare_lanes;
      bundle_single_row <= spare_single_row;
      bundle_key        <= spare_key;
      bundle_length     <= spare_length;
      bundle_run_length <= spare_run_length;
      bundle_probe      <= spare_probe;
      bundle_end        <= spare_end;
      bundle_short      <= spare_short;
      bundle_config     <= spare_config;
      bundle_late       <= spare_late;
      bundle_bad        <= spare_bad;
      bundle_clear      <= spare_clear;
      bundle_set_base   <= spare_set_base;
      bundle_base_row   <= spare_base_row;
    end
    else if (main_free & stage_2_push) begin
      bundle_lanes      <= item_lanes;
      bundle_single_row <= item_single;
      bundle_key        <= item_key;
      bundle_length     <= item_length;
      bundle_run_length <= stage_1_run_length;
      bundle_probe      <= stage_1_probe;
      bundle_end        <= stage_1_end;
      bundle_short      <= stage_1_short;
      bundle_config     <= stage_1_config;
      bundle_late       <= stage_1_late;
      bundle_bad        <= stage_1_bad;
      bundle_clear      <= stage_1_clear;
      bundle_set_base   <= stage_1_set_base;
      bundle_base_row   <= stage_1_base_row;
    end

    if (~main_free & stage_2_push) begin
      spare_lanes      <= item_lanes;
      spare_single_row <= item_single;
      spare_key        <= item_key;
      spare_length     <= item_length;
      spare_run_length <= stage_1_run_length;
      spare_probe      <= stage_1_probe;
      spare_end        <= stage_1_end;
      spare_short      <= stage_1_short;
      spare_config     <= stage_1_config;
      spare_late       <= stage_1_late;
      spare_bad        <= stage_1_bad;
      spare_clear      <= stage_1_clear;
      spare_set_base   <= stage_1_set_base;
      spare_base_row   <= stage_1_base_row;
    end
  end

  assign busy = low_valid | stage_1_valid | bundle_valid | spare_valid;

endmodule
