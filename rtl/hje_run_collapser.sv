// ======================================================================
// hje_run_collapser.sv : merges equal keys into runs, writes contexts
// ======================================================================

module hje_run_collapser (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         bundle_valid,
  output logic         bundle_take,
  input  logic [7:0]   bundle_lanes,
  input  logic [7:0]   bundle_single_row,
  input  logic [255:0] bundle_key,
  input  logic [127:0] bundle_length,
  input  logic [7:0]   bundle_long,
  input  logic [7:0]   bundle_wide,
  input  logic         bundle_run_length,
  input  logic         bundle_probe,
  input  logic         bundle_end,
  input  logic         bundle_short,
  input  logic         bundle_config,
  input  logic         bundle_late,
  input  logic         bundle_bad,

  input  logic [1:0]   tag_valid,
  input  logic [13:0]  tag_word,
  output logic [1:0]   tag_allocate,

  input  logic         format_error,
  input  logic         overflow,
  output logic         format_set,
  output logic         overflow_set,
  output logic         flags_clear,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [7:0]   out_lanes,
  output logic [15:0]  out_op,
  output logic [255:0] out_key,
  output logic [15:0]  out_part,
  output logic [151:0] out_payload,
  output logic [15:0]  out_row_step,
  output logic [31:0]  out_base,
  output logic         out_load,
  output logic [3:0]   out_load_parts,

  output logic [1:0]   ctx_wr_en,
  output logic [13:0]  ctx_wr_addr,
  output logic [127:0] ctx_wr_mask,
  output logic [127:0] ctx_wr_data,

  output logic [1:0]   open_memory,
  output logic         busy
);

  import hje_pkg::LANES;
  import hje_pkg::OP_INSERT;
  import hje_pkg::OP_PROBE;
  import hje_pkg::OP_RUN;
  import hje_pkg::OP_MARKER;
  import hje_pkg::MARK_CLEAR;
  import hje_pkg::MARK_END;
  import hje_pkg::MARK_OVERFLOW;
  import hje_pkg::MARK_FORMAT;

  localparam int OFFSET_BITS = 19;

  // ---------------------------------------------------------------- state
  logic [LANES-1:0] processed;
  logic [4:0]       group_base;
  logic             open_valid;
  logic [31:0]      open_key;
  logic [7:0]       open_tag;
  logic             alloc_memory;
  logic [31:0]      row_base;
  logic [31:0]      row_current;
  logic             pending_valid;
  logic             sums_ready;
  logic             sums_full;
  logic [OFFSET_BITS-1:0] rows_held [1:LANES];

  logic [LANES-1:0] present;
  logic [LANES-1:0] live;
  logic [31:0]      key [0:LANES-1];
  logic [15:0]      length [0:LANES-1];
  logic             out_room;
  logic             run_rows;
  logic             rows_wait;
  logic             step_valid;
  logic             data_bundle;
  logic             probe_step;
  logic             build_step;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      key[i]    = bundle_key[32*i +: 32];
      length[i] = bundle_length[16*i +: 16];
    end
  end

  // A run-length bundle waits one cycle for its row sums.
  assign run_rows    = bundle_run_length & ~bundle_config;
  assign rows_wait   = bundle_valid & run_rows & ~sums_ready;
  assign step_valid  = bundle_valid & ~rows_wait;
  assign data_bundle = step_valid & ~bundle_config;
  assign probe_step  = data_bundle & bundle_probe;
  assign build_step  = data_bundle & ~bundle_probe;
  // Lanes of a bundle not yet valid reach no register: every step needs
  // step_valid. A configuration bundle carries no lanes.
  assign present     = bundle_lanes;
  assign live        = present & ~processed;
  assign out_room    = ~out_valid | out_ready;

  // The rows of a taken bundle are added one cycle late, off the row sums.
  assign row_current = row_base + (pending_valid ? 32'(rows_held[LANES]) : 32'd0);

  // ================================================================
  // Row offsets within the bundle
  // ================================================================

  // Bit-packed lanes hold one row each, so their offsets count the
  // present lanes below. A run-length bundle first registers its sums
  // within each half of the bundle, and the upper half adds the lower
  // total in the next cycle, because one cycle holds no 19-bit sum of
  // eight lengths.
  localparam int HALF = LANES / 2;

  logic [3:0]             lanes_item   [0:LANES-1];
  logic [3:0]             lanes_pair   [0:LANES-1];
  logic [3:0]             lanes_quad   [0:LANES-1];
  logic [3:0]             lanes_before [0:LANES];
  logic [OFFSET_BITS-1:0] rows_item    [0:LANES-1];
  logic [OFFSET_BITS-1:0] rows_half    [0:LANES-1];
  logic [OFFSET_BITS-1:0] rows_lower;
  logic [OFFSET_BITS-1:0] rows_before  [0:LANES];
  logic [OFFSET_BITS-1:0] rows_next    [1:LANES];

  // present lanes below each lane, log-depth
  always_comb begin
    for (int i = 0; i < LANES; i++)
      lanes_item[i] = {3'b000, present[i]};
    for (int i = 0; i < LANES; i++)
      lanes_pair[i] = lanes_item[i] + ((i >= 1) ? lanes_item[(i >= 1) ? i - 1 : 0] : 4'd0);
    for (int i = 0; i < LANES; i++)
      lanes_quad[i] = lanes_pair[i] + ((i >= 2) ? lanes_pair[(i >= 2) ? i - 2 : 0] : 4'd0);
    lanes_before[0] = '0;
    for (int i = 0; i < LANES; i++)
      lanes_before[i+1] = lanes_quad[i] + ((i >= 4) ? lanes_quad[(i >= 4) ? i - 4 : 0] : 4'd0);
  end

  // Row sums are built as carry-save rows and a carry-select adder,
  // because synthesis gives them ripple carries, too slow for 19 bits.
  function automatic logic [2*OFFSET_BITS-1:0] carry_save(input logic [OFFSET_BITS-1:0] a,
                                                          input logic [OFFSET_BITS-1:0] b,
                                                          input logic [OFFSET_BITS-1:0] c);
    logic [OFFSET_BITS-1:0] sum;
    logic [OFFSET_BITS-1:0] carry;
    sum        = a ^ b ^ c;
    carry      = ((a & b) | (a & c) | (b & c)) << 1;
    carry_save = {carry, sum};
  endfunction

  function automatic logic [OFFSET_BITS-1:0] add_select(input logic [OFFSET_BITS-1:0] a,
                                                        input logic [OFFSET_BITS-1:0] b);
    logic [10:0] low;
    logic [8:0]  high;
    logic [8:0]  high_carry;
    low        = {1'b0, a[9:0]} + {1'b0, b[9:0]};
    high       = a[18:10] + b[18:10];
    high_carry = a[18:10] + b[18:10] + 9'd1;
    add_select = {low[10] ? high_carry : high, low[9:0]};
  endfunction

  // rows up to each lane within its half, absent lanes having length 0
  logic [2*OFFSET_BITS-1:0] rows_three [0:LANES-1];
  logic [2*OFFSET_BITS-1:0] rows_four  [0:LANES-1];

  always_comb begin
    for (int i = 0; i < LANES; i++)
      rows_item[i] = {3'b000, length[i]};
    for (int i = 0; i < LANES; i++) begin
      int first;
      first         = i - i % HALF;
      rows_three[i] = carry_save(rows_item[i], rows_item[first+1], rows_item[first]);
      rows_four[i]  = carry_save(rows_three[i][0 +: OFFSET_BITS], rows_three[i][OFFSET_BITS +: OFFSET_BITS],
                                 rows_item[first+2]);
      case (i % HALF)
        0:       rows_half[i] = rows_item[i];
        1:       rows_half[i] = add_select(rows_item[i], rows_item[first]);
        2:       rows_half[i] = add_select(rows_three[i][0 +: OFFSET_BITS], rows_three[i][OFFSET_BITS +: OFFSET_BITS]);
        default: rows_half[i] = add_select(rows_four[i][0 +: OFFSET_BITS], rows_four[i][OFFSET_BITS +: OFFSET_BITS]);
      endcase
    end
  end

  // The held sums are full once a step of the same bundle has loaded them.
  assign rows_lower = sums_full ? '0 : rows_held[HALF];

  always_comb begin
    rows_before[0] = '0;
    for (int j = 1; j <= LANES; j++) begin
      if (run_rows)
        rows_before[j] = (j > HALF) ? add_select(rows_held[j], rows_lower) : rows_held[j];
      else
        rows_before[j] = OFFSET_BITS'(lanes_before[j]);
      rows_next[j] = (run_rows & ~sums_ready) ? rows_half[j-1] : rows_before[j];
    end
  end

  // ================================================================
  // Probe phase: runs
  // ================================================================
  // Every decision is formed twice, for a step with room at the output
  // and for one without, and out_room picks between them last, because
  // it arrives late from the dispatch credits.

  logic [LANES-1:0] equal_open;
  logic [LANES-1:0] same_as_prior;
  logic [LANES-1:0] run_start;
  logic [LANES-1:0] later_start;
  logic [LANES-1:0] later_present;
  logic [LANES-1:0] next_is_start;
  logic [LANES-1:0] run_closes;
  logic [LANES-1:0] single;
  logic [LANES-1:0] run_probe;
  logic [LANES:0]         open_end;
  logic             any_start;
  logic             open_write;
  logic             open_closed;

  // ---------------------------------------------------------------- run starts
  // Each key is compared with every earlier lane in parallel, and the
  // nearest present lane picks the result. Empty pairs leave holes.
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      equal_open[i]    = open_valid & (key[i] == open_key);
      same_as_prior[i] = equal_open[i];
      for (int j = 0; j < i; j++)
        if (present[j])
          same_as_prior[i] = key[i] == key[j];
      run_start[i] = present[i] & ~same_as_prior[i];
    end
  end

  // ---------------------------------------------------------------- run ends
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      later_start[i]   = 1'b0;
      later_present[i] = 1'b0;
      next_is_start[i] = 1'b0;
      for (int j = LANES - 1; j > i; j--) begin
        later_start[i]   = later_start[i] | run_start[j];
        later_present[i] = later_present[i] | present[j];
        if (present[j])
          next_is_start[i] = run_start[j];
      end
      run_closes[i] = later_start[i] | bundle_end;
      single[i]     = run_start[i] & bundle_single_row[i] &
                      (later_present[i] ? next_is_start[i] : bundle_end);
      run_probe[i]  = run_start[i] & ~single[i];
    end
  end

  // The open run grows by the rows before the first start.
  always_comb begin
    open_end = '0;
    for (int j = 0; j <= LANES; j++)
      open_end[j] = ((j == LANES) ? 1'b1 : run_start[(j == LANES) ? 0 : j]) &
                    ((j == 0) ? 1'b1 : ~|(run_start & LANES'((1 << j) - 1)));
  end

  assign any_start   = |run_start;
  assign open_write  = open_valid & step_valid;
  assign open_closed = any_start | bundle_end;

  // ---------------------------------------------------------------- step limits
  // The open run's word and the first new tag are in different memories,
  // because tags alternate and the open run holds the newest one. A
  // second new tag therefore waits while the open run is written.
  logic             other_memory;
  logic             second_allowed;
  logic [1:0]       tag_limit;
  logic [LANES-1:0] probe_live;
  logic [LANES-1:0] tagged_live;
  logic [LANES-1:0] start_live;
  logic [1:0]       tagged_item   [0:LANES-1];
  logic [1:0]       tagged_pair   [0:LANES-1];
  logic [1:0]       tagged_quad   [0:LANES-1];
  logic [1:0]       tagged_upto   [0:LANES-1];
  logic [LANES-1:0] starts_upto;
  logic [LANES-1:0] probe_in_step;
  logic [LANES-1:0] probe_held;
  logic [LANES-1:0] first_tag;
  logic [LANES-1:0] second_tag;
  logic             probe_done;
  logic             probe_done_held;

  assign other_memory   = ~alloc_memory;
  assign second_allowed = tag_valid[other_memory] & ~open_write;
  assign tag_limit      = ~tag_valid[alloc_memory] ? 2'd0 : (second_allowed ? 2'd2 : 2'd1);
  assign probe_live     = probe_step ? live : '0;
  assign tagged_live    = probe_live & run_probe;
  assign start_live     = probe_live & run_start;

  // run probes up to each lane, counted to three by log-depth sums
  function automatic logic [1:0] add_saturated(input logic [1:0] a, input logic [1:0] b);
    logic [2:0] sum;
    sum           = {1'b0, a} + {1'b0, b};
    add_saturated = sum[2] ? 2'd3 : sum[1:0];
  endfunction

  always_comb begin
    for (int i = 0; i < LANES; i++)
      tagged_item[i] = {1'b0, tagged_live[i]};
    for (int i = 0; i < LANES; i++)
      tagged_pair[i] = (i >= 1) ? add_saturated(tagged_item[i], tagged_item[(i >= 1) ? i - 1 : 0]) : tagged_item[i];
    for (int i = 0; i < LANES; i++)
      tagged_quad[i] = (i >= 2) ? add_saturated(tagged_pair[i], tagged_pair[(i >= 2) ? i - 2 : 0]) : tagged_pair[i];
    for (int i = 0; i < LANES; i++)
      tagged_upto[i] = (i >= 4) ? add_saturated(tagged_quad[i], tagged_quad[(i >= 4) ? i - 4 : 0]) : tagged_quad[i];
  end

  // A lane goes with room when the run probes up to it fit the free tags,
  // and without room only ahead of the first start.
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      starts_upto[i]   = |(start_live & LANES'((2 << i) - 1));
      probe_in_step[i] = probe_live[i] & (tagged_upto[i] <= tag_limit);
      probe_held[i]    = probe_live[i] & ~starts_upto[i];
      first_tag[i]     = tagged_live[i] & (tagged_upto[i] == 2'd1) & (tag_limit != 2'd0);
      second_tag[i]    = tagged_live[i] & (tagged_upto[i] == 2'd2) & (tag_limit == 2'd2);
    end
  end

  assign probe_done      = tagged_upto[LANES-1] <= tag_limit;
  assign probe_done_held = ~|start_live;

  // ================================================================
  // Build phase: inserts
  // ================================================================

  // Bit-packed keys are inserted from their own lanes. A run-length pair
  // takes one lane pair for one or two rows and two lane pairs for three
  // or four, at most four lane pairs a step, so that the rows of one pair
  // stay together and in input order.
  localparam int GROUPS = LANES / 2;

  logic [2:0]       inserts       [0:LANES-1];
  logic [1:0]       groups        [0:LANES-1];
  logic [4:0]       groups_pair   [0:LANES-1];
  logic [4:0]       groups_quad   [0:LANES-1];
  logic [4:0]       groups_before [0:LANES];
  logic [4:0]       group_start   [0:LANES-1];
  logic [4:0]       group_end     [0:LANES-1];
  logic [LANES-1:0] build_in_step;
  logic [LANES-1:0] long_pair;
  logic [4:0]       groups_used;

  // The decoder registers both length tests with the bundle: long is a
  // run-length pair of more than four rows, wide one of more than two.
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      long_pair[i] = bundle_long[i];
      inserts[i]   = long_pair[i] ? 3'd4 : length[i][2:0];
      groups[i]    = ~present[i] ? 2'd0 : (bundle_wide[i] ? 2'd2 : 2'd1);
    end

    for (int i = 0; i < LANES; i++)
      groups_pair[i] = {3'b000, groups[i]} + ((i >= 1) ? {3'b000, groups[(i >= 1) ? i - 1 : 0]} : 5'd0);
    for (int i = 0; i < LANES; i++)
      groups_quad[i] = groups_pair[i] + ((i >= 2) ? groups_pair[(i >= 2) ? i - 2 : 0] : 5'd0);
    groups_before[0] = '0;
    for (int i = 0; i < LANES; i++)
      groups_before[i+1] = groups_quad[i] + ((i >= 4) ? groups_quad[(i >= 4) ? i - 4 : 0] : 5'd0);

    // lanes that fit the step if it finds room
    groups_used = '0;
    for (int i = 0; i < LANES; i++) begin
      group_start[i]   = groups_before[i] - group_base;
      group_end[i]     = groups_before[i+1] - group_base;
      build_in_step[i] = build_step & live[i] & (~bundle_run_length | (group_end[i] <= 5'(GROUPS)));
      if (build_in_step[i])
        groups_used = group_end[i];
    end
  end

  // ---------------------------------------------------------------- lane pairs
  logic [GROUPS-1:0]      group_valid;
  logic                   group_half    [0:GROUPS-1];
  logic [2:0]             group_inserts [0:GROUPS-1];
  logic [31:0]            group_key     [0:GROUPS-1];
  logic [1:0]             group_part    [0:GROUPS-1];
  logic [OFFSET_BITS-1:0] group_rows    [0:GROUPS-1];
  logic [1:0]             key_part      [0:LANES-1];

  // partition of each key, hash bits 1:0
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic [9:0] hash;
      hash        = hje_pkg::key_hash(key[i]);
      key_part[i] = hash[1:0];
    end
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_valid[g]   = 1'b0;
      group_half[g]    = 1'b0;
      group_inserts[g] = '0;
      group_key[g]     = '0;
      group_part[g]    = '0;
      group_rows[g]    = '0;
      for (int i = 0; i < LANES; i++) begin
        if (build_in_step[i] && 5'(g) >= group_start[i] && 5'(g) < group_end[i]) begin
          group_valid[g]   = 1'b1;
          group_half[g]    = 5'(g) != group_start[i];
          group_inserts[g] = inserts[i];
          group_key[g]     = key[i];
          group_part[g]    = key_part[i];
          group_rows[g]    = rows_before[i];
        end
      end
    end
  end

  // ================================================================
  // Step outcome
  // ================================================================

  logic [LANES-1:0] in_step;
  logic [LANES-1:0] held_in_step;
  logic             lanes_done;
  logic             held_done;
  logic             lane_7_free;
  logic             build_lane_7;
  logic             end_now;
  logic             end_ready;
  logic             data_done;
  logic             config_markers;
  logic             config_clear;
  logic             take_ready;
  logic             take_held;
  logic             overflow_now;

  assign in_step      = probe_step ? probe_in_step : build_in_step;
  assign held_in_step = probe_step ? probe_held : '0;
  assign lanes_done   = probe_step ? probe_done : ~|(live & ~build_in_step);
  assign held_done    = probe_step ? probe_done_held : ~|live;
  // Lane 7 carries an insert when its row step is below its lane pair's
  // inserts, as the request lanes below decide it: the second row of a
  // two-row pair as well as the fourth of a four-row one.
  assign build_lane_7 = bundle_run_length ? (group_valid[GROUPS-1] & ({1'b0, group_half[GROUPS-1], 1'b1} < group_inserts[GROUPS-1]))
                                         : build_in_step[LANES-1];
  assign lane_7_free  = probe_step ? ~(probe_in_step[7] & run_start[7]) : ~build_lane_7;
  assign end_ready    = data_bundle & bundle_end & lanes_done & lane_7_free;
  assign end_now      = out_room & end_ready;
  assign data_done    = lanes_done & (~bundle_end | end_ready);

  // A configuration bundle carries its flags in lane 0 and base_row in lane 1.
  logic        bundle_clear;
  logic        bundle_set_base;
  logic [31:0] bundle_base_row;

  assign bundle_clear    = bundle_key[7];
  assign bundle_set_base = bundle_key[8];
  assign bundle_base_row = bundle_key[63:32];
  assign config_clear    = ~bundle_bad & bundle_clear;
  assign config_markers  = bundle_end | config_clear;

  assign take_ready  = step_valid & (bundle_config | data_done);
  assign take_held   = step_valid & (bundle_config ? ~config_markers : (held_done & ~bundle_end));
  assign bundle_take = out_room ? take_ready : take_held;

  always_comb begin
    overflow_now = 1'b0;
    for (int i = 0; i < LANES; i++)
      overflow_now = overflow_now | (build_in_step[i] & long_pair[i]);
  end

  logic config_taken;

  assign config_taken = step_valid & bundle_config & (out_room | ~config_markers);
  assign overflow_set = out_room & overflow_now;
  assign format_set   = (end_now & bundle_short) | (config_taken & (bundle_late | bundle_bad));
  assign flags_clear  = config_taken & config_clear;

  // ---------------------------------------------------------------- marker payloads
  logic [31:0] end_marker;
  logic [31:0] clear_marker;

  always_comb begin
    end_marker                = '0;
    end_marker[MARK_END]      = 1'b1;
    end_marker[MARK_OVERFLOW] = overflow | overflow_now;
    end_marker[MARK_FORMAT]   = format_error | bundle_short;
    clear_marker              = '0;
    clear_marker[MARK_CLEAR]  = 1'b1;
  end

  // ================================================================
  // Requests
  // ================================================================
  // Lanes are formed as if the step finds room: the register loads them
  // only then.

  logic [LANES-1:0]       lane_valid;
  logic [1:0]             lane_op      [0:LANES-1];
  logic [31:0]            lane_key     [0:LANES-1];
  logic [1:0]             lane_part    [0:LANES-1];
  logic [OFFSET_BITS-1:0] lane_payload [0:LANES-1];
  logic [1:0]             lane_row_step [0:LANES-1];
  logic [7:0]             first_tag_value;
  logic [7:0]             second_tag_value;

  assign first_tag_value  = {tag_word[7*alloc_memory +: 7], alloc_memory};
  assign second_tag_value = {tag_word[7*other_memory +: 7], other_memory};

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [1:0] row_step;
      row_step            = {group_half[lane/2], 1'(lane % 2)};
      lane_valid[lane]    = 1'b0;
      lane_op[lane]       = OP_PROBE;
      lane_key[lane]      = key[lane];
      lane_part[lane]     = key_part[lane];
      lane_payload[lane]  = rows_before[lane];
      lane_row_step[lane] = 2'd0;

      if (probe_step) begin
        lane_valid[lane] = probe_in_step[lane] & run_start[lane];
        if (run_probe[lane]) begin
          lane_op[lane]      = OP_RUN;
          lane_payload[lane] = OFFSET_BITS'(second_tag[lane] ? second_tag_value : first_tag_value);
        end
      end
      else begin
        lane_op[lane] = OP_INSERT;
        if (bundle_run_length) begin
          lane_valid[lane]    = group_valid[lane/2] & ({1'b0, row_step} < group_inserts[lane/2]);
          lane_key[lane]      = group_key[lane/2];
          lane_part[lane]     = group_part[lane/2];
          lane_payload[lane]  = group_rows[lane/2];
          lane_row_step[lane] = row_step;
        end
        else begin
          lane_valid[lane] = build_in_step[lane];
        end
      end
    end

    // markers take the top lanes, after every request of the step
    if (step_valid & bundle_config) begin
      if (bundle_end) begin
        lane_valid[6]   = 1'b1;
        lane_op[6]      = OP_MARKER;
        lane_payload[6] = OFFSET_BITS'(end_marker);
      end
      if (config_clear) begin
        lane_valid[7]   = 1'b1;
        lane_op[7]      = OP_MARKER;
        lane_payload[7] = OFFSET_BITS'(clear_marker);
      end
    end
    else if (end_ready) begin
      lane_valid[7]   = 1'b1;
      lane_op[7]      = OP_MARKER;
      lane_payload[7] = OFFSET_BITS'(end_marker);
    end
  end

  // The dispatch wake takes every partition that a lane still to go or a
  // marker of this bundle may reach, which covers the lanes loaded.
  always_comb begin
    for (int p = 0; p < hje_pkg::PARTS; p++) begin
      out_load_parts[p] = bundle_end | (bundle_config & config_clear);
      for (int lane = 0; lane < LANES; lane++)
        out_load_parts[p] = out_load_parts[p] | (live[lane] & (key_part[lane] == 2'(p)));
    end
  end

  assign out_load = out_room & step_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else if (out_room)
      out_valid <= |lane_valid;
  end

  // The register follows every step that finds room, which keeps the
  // late lane decisions off its enable.
  always_ff @(posedge clk) begin
    if (out_room) begin
      out_lanes <= lane_valid;
      out_base  <= row_current;
      for (int lane = 0; lane < LANES; lane++) begin
        out_op[2*lane +: 2]                         <= lane_op[lane];
        out_key[32*lane +: 32]                      <= lane_key[lane];
        out_part[2*lane +: 2]                       <= lane_part[lane];
        out_payload[OFFSET_BITS*lane +: OFFSET_BITS] <= lane_payload[lane];
        out_row_step[2*lane +: 2]                   <= lane_row_step[lane];
      end
    end
  end

  // ================================================================
  // Bundle, run and row state
  // ================================================================

  logic [LANES-1:0] new_open;
  logic [31:0]      new_open_key;
  logic [7:0]       new_open_tag;
  logic [1:0]       tag_taken;
  logic             set_base;

  always_comb begin
    new_open     = probe_in_step & run_start & ~run_closes;
    new_open_key = '0;
    new_open_tag = '0;
    for (int i = 0; i < LANES; i++) begin
      if (new_open[i]) begin
        new_open_key = key[i];
        new_open_tag = second_tag[i] ? second_tag_value : first_tag_value;
      end
    end
  end

  assign tag_taken[0]    = alloc_memory ? |second_tag : |first_tag;
  assign tag_taken[1]    = alloc_memory ? |first_tag  : |second_tag;
  assign tag_allocate[0] = out_room & tag_taken[0];
  assign tag_allocate[1] = out_room & tag_taken[1];
  assign set_base        = step_valid & bundle_config & ~bundle_bad & bundle_set_base & (out_room | ~config_markers);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      processed     <= '0;
      group_base    <= '0;
      open_valid    <= 1'b0;
      alloc_memory  <= 1'b0;
      row_base      <= '0;
      pending_valid <= 1'b0;
      sums_ready    <= 1'b0;
    end
    else begin
      if (bundle_take) begin
        processed   <= '0;
        group_base  <= '0;
      end
      else begin
        processed   <= processed | (out_room ? in_step : held_in_step);
        group_base  <= group_base + ((out_room & build_step & bundle_run_length) ? groups_used : 5'd0);
      end

      if (out_room & (|new_open))
        open_valid <= 1'b1;
      else if (open_write)
        open_valid <= ~open_closed;

      alloc_memory <= alloc_memory ^ (out_room & |first_tag & ~|second_tag);

      row_base      <= set_base ? bundle_base_row : row_current;
      pending_valid <= bundle_take & data_bundle;
      sums_ready    <= bundle_valid & ~bundle_take;
    end
  end

  always_ff @(posedge clk) begin
    if (out_room & (|new_open)) begin
      open_key <= new_open_key;
      open_tag <= new_open_tag;
    end
  end

  // ================================================================
  // Context writes
  // ================================================================
  // Writes are decided with the step and finished two cycles later: the
  // first register holds row offsets, the second the full word. Results
  // of a run come back far later than that.

  logic [1:0]             write_valid;
  logic [6:0]             write_word     [0:1];
  logic [1:0]             write_full;
  logic [1:0]             write_closed;
  logic [LANES:0]         write_start_at [0:1];
  logic [LANES:0]         write_end_at   [0:1];
  logic [OFFSET_BITS-1:0] write_start    [0:1];
  logic [OFFSET_BITS-1:0] write_end      [0:1];
  logic [31:0]            write_base;
  logic [30:0]            open_rows;

  logic [1:0]             step_write;
  logic [6:0]             step_word      [0:1];
  logic [1:0]             step_full;
  logic [1:0]             step_closed;
  logic [LANES:0]         step_start_at  [0:1];
  logic [LANES:0]         step_end_at    [0:1];
  logic                   first_closed;
  logic                   second_closed;

  // Each run ends at the next start or at the end of the bundle. The ends
  // are picked as lane positions, and the row sums at those positions are
  // read from their own register in the next cycle.
  logic [LANES:0] first_start_at;
  logic [LANES:0] second_start_at;
  logic [LANES:0] first_end_at;
  logic [LANES:0] second_end_at;

  always_comb begin
    first_closed    = 1'b0;
    second_closed   = 1'b0;
    first_start_at  = {1'b0, first_tag};
    second_start_at = {1'b0, second_tag};
    first_end_at    = '0;
    second_end_at   = '0;
    for (int i = 0; i < LANES; i++) begin
      for (int j = i + 1; j <= LANES; j++) begin
        logic ends_here;
        ends_here = ((j == LANES) ? 1'b1 : run_start[(j == LANES) ? 0 : j]);
        for (int k = i + 1; k < j; k++)
          ends_here = ends_here & ~run_start[k];
        first_end_at[j]  = first_end_at[j]  | (first_tag[i]  & ends_here);
        second_end_at[j] = second_end_at[j] | (second_tag[i] & ends_here);
      end
      first_closed  = first_closed  | (first_tag[i]  & run_closes[i]);
      second_closed = second_closed | (second_tag[i] & run_closes[i]);
    end
    for (int m = 0; m < 2; m++) begin
      if (open_write && open_tag[0] == 1'(m)) begin
        step_write[m]    = 1'b1;
        step_word[m]     = open_tag[7:1];
        step_full[m]     = 1'b0;
        step_closed[m]   = open_closed;
        step_start_at[m] = '0;
        step_end_at[m]   = open_end;
      end
      else if (alloc_memory == 1'(m)) begin
        step_write[m]    = out_room & (|first_tag);
        step_word[m]     = tag_word[7*m +: 7];
        step_full[m]     = 1'b1;
        step_closed[m]   = first_closed;
        step_start_at[m] = first_start_at;
        step_end_at[m]   = first_end_at;
      end
      else begin
        step_write[m]    = out_room & (|second_tag);
        step_word[m]     = tag_word[7*m +: 7];
        step_full[m]     = 1'b1;
        step_closed[m]   = second_closed;
        step_start_at[m] = second_start_at;
        step_end_at[m]   = second_end_at;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_valid <= '0;
    else
      write_valid <= step_write;
  end

  always_ff @(posedge clk) begin
    write_base <= row_current;
    sums_full  <= ~(run_rows & ~sums_ready);
    for (int j = 1; j <= LANES; j++)
      rows_held[j] <= rows_next[j];
    for (int m = 0; m < 2; m++) begin
      write_word[m]     <= step_word[m];
      write_full[m]     <= step_full[m];
      write_closed[m]   <= step_closed[m];
      write_start_at[m] <= step_start_at[m];
      write_end_at[m]   <= step_end_at[m];
    end
  end

  // row sums at the picked positions, position 0 being none
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      write_start[m] = '0;
      write_end[m]   = '0;
      for (int j = 1; j <= LANES; j++) begin
        write_start[m] = write_start[m] | (write_start_at[m][j] ? rows_held[j] : '0);
        write_end[m]   = write_end[m]   | (write_end_at[m][j]   ? rows_held[j] : '0);
      end
    end
  end

  // ---------------------------------------------------------------- context words
  logic [30:0] word_rows  [0:1];
  logic [31:0] word_start [0:1];
  logic        keep_open;
  logic [30:0] keep_rows;

  always_comb begin
    keep_open = 1'b0;
    keep_rows = open_rows;
    for (int m = 0; m < 2; m++) begin
      if (write_full[m])
        word_rows[m] = {{(31 - OFFSET_BITS){1'b0}}, write_end[m] - write_start[m]};
      else
        word_rows[m] = open_rows + {{(31 - OFFSET_BITS){1'b0}}, write_end[m]};
      word_start[m] = write_base + {{(32 - OFFSET_BITS){1'b0}}, write_start[m]};
    end
    // a new open run wins over the update of the one it follows
    for (int m = 0; m < 2; m++) begin
      if (write_valid[m] && !write_full[m] && !write_closed[m]) begin
        keep_open = 1'b1;
        keep_rows = word_rows[m];
      end
    end
    for (int m = 0; m < 2; m++) begin
      if (write_valid[m] && write_full[m] && !write_closed[m]) begin
        keep_open = 1'b1;
        keep_rows = word_rows[m];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_wr_en <= '0;
      open_rows <= '0;
    end
    else begin
      ctx_wr_en <= write_valid;
      if (keep_open)
        open_rows <= keep_rows;
    end
  end

  logic [1:0] ctx_full;

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (write_valid[m]) begin
        ctx_full[m]             <= write_full[m];
        ctx_wr_addr[7*m +: 7]   <= write_word[m];
        ctx_wr_data[64*m +: 64] <= {write_closed[m], word_rows[m], write_full[m] ? word_start[m] : 32'd0};
      end
    end
  end

  // the length half is always written
  always_comb begin
    for (int m = 0; m < 2; m++)
      ctx_wr_mask[64*m +: 64] = {32'hFFFF_FFFF, {32{ctx_full[m]}}};
  end

  assign busy = out_valid | (|write_valid) | (|ctx_wr_en);

  // context memory of the open run's tag
  assign open_memory = {open_valid & open_tag[0], open_valid & ~open_tag[0]};

  // Checks start at the first reset, because simulation from a random
  // start holds arbitrary state until then. The flag is not logic of the
  // design: only the checks read it, and synthesis drops it.
  bit checks_armed;

  initial checks_armed = 1'b0;

  always @(posedge clk)
    if (!rst_n)
      checks_armed <= 1'b1;

  // ---------------------------------------------------------------- checks
  one_write_per_memory : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    !(open_write && out_room && |first_tag && open_tag[0] == alloc_memory) &&
    !(open_write && out_room && |second_tag));

  tag_when_free : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    (!tag_allocate[0] || tag_valid[0]) && (!tag_allocate[1] || tag_valid[1]));

  // The decoder's two length tests must match the bundle's lengths. Only
  // the check reads the expected values, and synthesis drops them.
  logic [LANES-1:0] long_expected;
  logic [LANES-1:0] wide_expected;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      long_expected[i] = bundle_run_length & (length[i] > 16'd4);
      wide_expected[i] = long_expected[i] | (length[i][2:0] > 3'd2);
    end
  end

  length_tests : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    bundle_valid |-> bundle_long == long_expected && bundle_wide == wide_expected);

endmodule
