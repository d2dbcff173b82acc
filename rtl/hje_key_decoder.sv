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
  output logic         beat_take,
  output logic         window_full,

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
  output logic [7:0]   bundle_long,
  output logic [7:0]   bundle_wide,
  output logic         bundle_run_length,
  output logic         bundle_probe,
  output logic         bundle_end,
  output logic         bundle_short,
  output logic         bundle_config,
  output logic         bundle_late,
  output logic         bundle_bad,

  output logic         busy,
  output logic         settled
);

  localparam int LANES = hje_pkg::LANES;

  // ================================================================
  // Window: held beat below, input register above
  // ================================================================
  // The input register is the high half of the window. A window without
  // a held beat decodes the input register directly.

  logic         low_valid;
  logic [255:0] low_data;
  logic         low_last;
  logic         low_config;
  logic         low_late;
  logic         low_bad;
  logic         low_first;
  logic [7:0]   pointer;
  logic [31:0]  items_left;
  logic         input_open;

  logic         beat_late;
  logic         beat_first;

  assign beat_late  = beat_user & input_open;
  assign beat_first = ~beat_user & ~input_open;

  logic         window_valid;
  logic [255:0] window_low;
  logic         window_last;
  logic         window_config;
  logic         window_late;
  logic         window_bad;
  logic         window_first;
  logic         window_high;
  logic         high_usable;

  assign window_valid  = low_valid | beat_valid;
  assign window_low    = low_valid ? low_data   : beat_data;
  assign window_last   = low_valid ? low_last   : beat_last;
  assign window_config = low_valid ? low_config : beat_user;
  assign window_late   = low_valid ? low_late   : beat_late;
  assign window_bad    = low_valid ? low_bad    : beat_bad;
  assign window_first  = low_valid ? low_first  : beat_first;
  assign window_high   = low_valid & beat_valid;
  assign high_usable   = window_high & ~beat_user & ~low_last;

  // ---------------------------------------------------------------- items that fit
  // At most 256 bits are cut out per step, so that a step ends at bit 511
  // at most and never retires both beats.
  logic [31:0]      items_due;
  logic [8:0]       offset [1:LANES];
  logic [8:0]       reach  [0:LANES];
  logic [LANES+1:1] enough;
  logic [LANES+1:1] in_span;
  logic [LANES:1]   take;
  logic [LANES+1:1] stop;
  logic             items_many;

  assign items_due  = window_first ? item_count : items_left;
  assign items_many = |items_due[31:4];

  always_comb begin
    reach[0] = {1'b0, pointer};
    for (int k = 1; k <= LANES; k++) begin
      offset[k]  = item_offsets[9*(k-1) +: 9];
      reach[k]   = {1'b0, pointer} + offset[k];
      in_span[k] = offset[k] <= 9'd256;
      take[k]    = in_span[k] & (high_usable | (reach[k] <= 9'd256));
    end
    in_span[LANES+1] = 1'b0;
    for (int k = 1; k <= LANES + 1; k++)
      enough[k] = items_many | (items_due[3:0] >= 4'(k));
    for (int k = 1; k <= LANES; k++)
      take[k] = take[k] & enough[k];
    // first item not taken, one-hot
    for (int k = 1; k <= LANES + 1; k++)
      stop[k] = ((k == 1) ? 1'b1 : take[k-1]) & ((k == LANES + 1) ? 1'b1 : ~take[k]);
  end

  logic [3:0] count;
  logic [8:0] reach_taken;
  logic       crossed;
  logic       done;
  logic       stuck;

  always_comb begin
    count       = '0;
    reach_taken = '0;
    crossed     = 1'b0;
    done        = 1'b0;
    stuck       = 1'b0;
    for (int k = 1; k <= LANES + 1; k++) begin
      if (stop[k]) begin
        count       = 4'(k - 1);
        reach_taken = reach[k-1];
      end
      done  = done  | (stop[k] & ~enough[k]);
      stuck = stuck | (stop[k] & enough[k] & in_span[k]);
    end
    for (int k = 1; k <= LANES; k++)
      crossed = crossed | (take[k] & reach[k][8]);
  end

  logic retire;
  logic packet_end;
  logic packet_short;
  logic fire;
  logic emit;
  logic consumed;
  logic stage_1_ready;

  always_comb begin
    if (window_config) begin
      retire       = 1'b1;
      packet_end   = window_late;
      packet_short = window_late & (items_left != 32'd0);
    end
    else begin
      retire       = done | crossed | (stuck & (window_last | window_high));
      packet_end   = window_last & retire;
      packet_short = window_last & retire & ~done;
    end
  end

  assign fire     = window_valid & stage_1_ready;
  assign emit     = fire & ((count != 4'd0) | packet_end | window_config);
  assign consumed = fire & retire;

  // ---------------------------------------------------------------- window update
  // The input register always leaves when nothing is held: it is either
  // decoded to its end or moved down.
  logic low_load;

  assign beat_take   = beat_valid & (~low_valid | consumed);
  assign low_load    = beat_valid & (low_valid ? consumed : ~consumed);
  assign window_full = low_valid ? (~consumed | beat_valid) : (beat_valid & ~consumed);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_valid  <= 1'b0;
      input_open <= 1'b0;
      pointer    <= '0;
      items_left <= '0;
    end
    else begin
      low_valid <= window_full;

      if (beat_take)
        input_open <= ~beat_user & ~beat_last;

      if (fire) begin
        if (!window_config)
          items_left <= items_due - {28'd0, count};
        if (retire && !(crossed && !done))
          pointer <= 8'd0;
        else
          pointer <= reach_taken[7:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (low_load) begin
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
  end

  // ================================================================
  // Stage 1: align the window to the first item
  // ================================================================
  // Lane k is cut from the window shifted by k items. Each shift starts
  // 16 bits early, so that its low 16 bits hold the length of item k-1.
  // Stage 1 makes the shifts by 0 and 4 items, stage 2 the rest.

  localparam int LOW_BITS  = 176;
  localparam int HIGH_BITS = 144;

  logic                 stage_1_valid;
  logic [LOW_BITS-1:0]  stage_1_low;
  logic [HIGH_BITS-1:0] stage_1_high;
  logic [5:0]           stage_1_size;
  logic [4:0]           stage_1_width;
  logic [3:0]           stage_1_count;
  logic                 stage_1_run_length;
  logic                 stage_1_probe;
  logic                 stage_1_end;
  logic                 stage_1_short;
  logic                 stage_1_config;
  logic                 stage_1_late;
  logic                 stage_1_bad;
  logic                 stage_2_accept;

  logic [255:0] aligned;
  logic [271:0] aligned_early;
  logic [5:0]   size;
  logic [7:0]   four_items;

  // A configuration beat is cut as 32-bit keys, which puts base_row into
  // lane 1 and the flags into lane 0.
  assign size          = window_config ? 6'd32 : item_offsets[5:0];
  assign four_items    = {size, 2'b00};
  assign aligned       = 256'({beat_data, window_low} >> pointer);
  assign aligned_early = {aligned, 16'd0};
  assign stage_1_ready = ~stage_1_valid | stage_2_accept;

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage_1_valid <= 1'b0;
    else if (stage_1_ready)
      stage_1_valid <= emit;
  end

  always_ff @(posedge clk) begin
    if (stage_1_ready & emit) begin
      stage_1_low        <= aligned[LOW_BITS-1:0];
      stage_1_high       <= HIGH_BITS'(aligned_early >> four_items);
      stage_1_size       <= size;
      stage_1_width      <= window_config ? 5'd31 : key_width;
      stage_1_count      <= window_config ? 4'd0 : count;
      stage_1_run_length <= run_length;
      stage_1_probe      <= probe;
      stage_1_end        <= packet_end;
      stage_1_short      <= packet_short;
      stage_1_config     <= window_config;
      stage_1_late       <= window_late;
      stage_1_bad        <= window_bad;
    end
  end

  // ================================================================
  // Stage 2: cut out eight items
  // ================================================================

  logic [191:0] shift_0;
  logic [95:0]  shift_2;
  logic [79:0]  shift_6;
  logic [47:0]  shift   [0:LANES];
  logic [6:0]   two_items;
  logic [31:0]  key_mask;

  assign two_items = {stage_1_size, 1'b0};
  assign key_mask  = ~(32'hFFFF_FFFE << stage_1_width);

  always_comb begin
    shift_0  = {stage_1_low, 16'd0};
    shift_2  = 96'(shift_0 >> two_items);
    shift_6  = 80'(stage_1_high >> two_items);
    shift[0] = shift_0[47:0];
    shift[1] = 48'(shift_0 >> stage_1_size);
    shift[2] = shift_2[47:0];
    shift[3] = 48'(shift_2 >> stage_1_size);
    shift[4] = stage_1_high[47:0];
    shift[5] = 48'(stage_1_high >> stage_1_size);
    shift[6] = shift_6[47:0];
    shift[7] = 48'(shift_6 >> stage_1_size);
    shift[8] = 48'(shift_6 >> two_items);
  end

  logic [LANES-1:0] item_lanes;
  logic [LANES-1:0] item_single;
  logic [255:0]     item_key;
  logic [127:0]     item_length;
  logic [LANES-1:0] item_counted;
  logic [LANES-1:0] item_long;
  logic [LANES-1:0] item_wide;

  // A pair of more than four rows overflows its set, and one of more
  // than two takes two lane pairs in the collapser. Both are decided
  // here, a cycle ahead, so that the collapser's lane-pair sums start
  // from a flop and not from a 16-bit compare. Either test implies a
  // length above zero, so it needs only the item count, not the lane,
  // and a bit-packed key, of one row, is neither.
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      logic [15:0] length;
      length = stage_1_run_length ? shift[k+1][15:0] : 16'd1;

      item_counted[k]         = 4'(k) < stage_1_count;
      item_key[32*k +: 32]    = shift[k][47:16] & key_mask;
      item_lanes[k]           = item_counted[k] & (length != 16'd0);
      item_length[16*k +: 16] = item_lanes[k] ? length : 16'd0;
      item_single[k]          = length == 16'd1;
      item_long[k]            = item_counted[k] & stage_1_run_length & (shift[k+1][15:0] > 16'd4);
      item_wide[k]            = item_counted[k] & stage_1_run_length & (shift[k+1][15:0] > 16'd2);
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
  logic [LANES-1:0] spare_long;
  logic [LANES-1:0] spare_wide;
  logic             spare_run_length;
  logic             spare_probe;
  logic             spare_end;
  logic             spare_short;
  logic             spare_config;
  logic             spare_late;
  logic             spare_bad;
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

  // The source is picked by the spare's valid bit alone, so the late take
  // of the collapser reaches only the enable of the main register.
  always_ff @(posedge clk) begin
    if (main_free) begin
      bundle_lanes      <= spare_valid ? spare_lanes       : item_lanes;
      bundle_single_row <= spare_valid ? spare_single_row  : item_single;
      bundle_key        <= spare_valid ? spare_key         : item_key;
      bundle_length     <= spare_valid ? spare_length      : item_length;
      bundle_long       <= spare_valid ? spare_long        : item_long;
      bundle_wide       <= spare_valid ? spare_wide        : item_wide;
      bundle_run_length <= spare_valid ? spare_run_length  : stage_1_run_length;
      bundle_probe      <= spare_valid ? spare_probe       : stage_1_probe;
      bundle_end        <= spare_valid ? spare_end         : stage_1_end;
      bundle_short      <= spare_valid ? spare_short       : stage_1_short;
      bundle_config     <= spare_valid ? spare_config      : stage_1_config;
      bundle_late       <= spare_valid ? spare_late        : stage_1_late;
      bundle_bad        <= spare_valid ? spare_bad         : stage_1_bad;
    end

    if (stage_2_push) begin
      spare_lanes      <= item_lanes;
      spare_single_row <= item_single;
      spare_key        <= item_key;
      spare_length     <= item_length;
      spare_long       <= item_long;
      spare_wide       <= item_wide;
      spare_run_length <= stage_1_run_length;
      spare_probe      <= stage_1_probe;
      spare_end        <= stage_1_end;
      spare_short      <= stage_1_short;
      spare_config     <= stage_1_config;
      spare_late       <= stage_1_late;
      spare_bad        <= stage_1_bad;
    end
  end

  assign busy = low_valid | stage_1_valid | bundle_valid | spare_valid;

  // A held beat that decodes no further waits for the next beat, so it
  // does not count: only more input can finish its split item.
  assign settled = ~(beat_valid | stage_1_valid | bundle_valid | spare_valid);

endmodule
