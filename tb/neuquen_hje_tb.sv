`timescale 1ns/1ps
// ======================================================================
// neuquen_hje_tb.sv : self-checking top-level testbench
// ======================================================================

module neuquen_hje_tb;

  import hje_pkg::*;
  import hje_ref_model::*;

  // ---------------------------------------------------------------- constants
  localparam logic [31:0] IDCODE_VALUE = 32'h24A45001;

  localparam logic [3:0]  IR_IDCODE    = 4'h1;
  localparam logic [3:0]  IR_SCAN_MODE = 4'h4;
  localparam logic [3:0]  IR_MBIST_RUN = 4'h5;
  localparam logic [3:0]  IR_BYPASS    = 4'hF;

  localparam int          READY_ALWAYS = 0;
  localparam int          READY_RANDOM = 1;
  localparam int          READY_BURSTY = 2;

  localparam int          MATCH_GOAL   = 22;
  localparam int          MBIST_BITS   = 21;
  localparam int          MBIST_CLEAR  = 1700;
  localparam int          MBIST_CYCLES = 2900;
  localparam int          MAX_FAILURES = 30;
  localparam int          TRST_LEAD_PS = 30;

  localparam logic        RST_N_START  = 1'b0;
  localparam logic        TRST_N_START = 1'b1;
  localparam logic        TREADY_START = 1'b0;

  typedef struct {
    logic [255:0] data;
    bit           last;
    bit           user;
    int           gap;
  } beat_t;

  typedef struct {
    logic [31:0] key;
    int          length;
  } item_t;

  `include "tb/neuquen_hje_ports.svh"

  // ---------------------------------------------------------------- bench state
  string       test_name      = "workload";
  int unsigned seed           = 1;
  real         period_ns      = 0.909;
  longint      cycle          = 0;
  longint      watchdog_limit = 200000;
  int          failures       = 0;
  bit          finished       = 0;
  string       case_name      = "";
  int          case_failures  = 0;

  hje_model    model;
  hje_random   stimulus;
  hje_random   ready_random;

  // input driver
  beat_t       send_queue[$];
  beat_t       offered;
  beat_t       staged;
  bit          offering          = 0;
  bit          staged_valid      = 0;
  int          gap_left          = 0;
  bit          input_must_stall  = 0;
  longint      last_accept_cycle = 0;

  // output monitor
  bit          held_valid        = 0;
  logic [255:0] held_data        = '0;
  logic [31:0] held_keep         = '0;
  logic        held_last         = 1'b0;
  logic [1:0]  held_user         = '0;
  longint      pairs_out         = 0;
  longint      last_output_cycle = 0;
  longint      packets_out       = 0;
  longint      first_pair_delay[int];
  bit          monitor_quiet     = 0;

  // beat timing record
  bit          timing_on    = 0;
  longint      timing_start = -1;
  string       timing_log[$];

  // output ready pattern
  int          ready_mode    = READY_ALWAYS;
  int          ready_percent = 100;
  int          stall_left    = 0;

  // core reset pin
  int          reset_request       = 0;
  int          reset_cycles        = 12;
  int          reset_low_count     = 0;
  int          reset_high_count    = 0;
  int          reset_last_low      = 0;
  bit          core_in_reset       = 0;
  bit          ready_pending       = 0;
  longint      release_cycle       = 0;
  bit          powered_up          = 0;
  bit          model_reset_request = 0;

  // test ports
  bit          tck_run           = 0;
  bit          tck_parked        = 0;
  longint      tck_rises         = 0;
  longint      tck_rises_from    = 0;
  int          tck_offset_ps     = 0;
  bit          scan_enable       = 0;
  bit          scan_shift        = 0;
  bit          scan_noise        = 0;
  bit          scan_check_enable = 0;

  // figure windows
  longint      window_from = -1;
  longint      window_to   = -1;
  longint      window_keys_from;
  longint      window_pairs_from;
  longint      window_keys;
  longint      window_pairs;

  // configuration for packing
  int          tb_width    = 32;
  bit          tb_encoding = 0;
  int          tb_count    = 8;

  // ---------------------------------------------------------------- failures and end of run
  function automatic void finish_run();
    if (finished)
      return;
    finished = 1;
    if (failures == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
      $error("%0d checks failed in test %s", failures, test_name);
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    failures++;
    if (failures <= MAX_FAILURES)
      $display("ERROR cycle %0d: %s", cycle, message);
    if (failures >= MAX_FAILURES)
      finish_run();
  endfunction

  // ---------------------------------------------------------------- clocks
  initial begin
    int period_ps;
    int high_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    period_ps = int'(period_ns * 1000.0);
    high_ps   = period_ps / 2;
    forever begin
      #(high_ps / 1000.0) clk = 1'b1;
      #((period_ps - high_ps) / 1000.0) clk = 1'b0;
    end
  end

  // TAP clock at 40 ns, only while the TAP is in use
  initial begin
    forever begin
      tck_parked = 1;
      wait (tck_run);
      tck_parked = 0;
      #20 tck = 1'b1;
      tck_rises++;
      #20 tck = 1'b0;
    end
  end

  // Stops tck low and starts it again offset_ps after a rising clk edge,
  // so that the phase of every later tck edge against clk is known.
  task automatic tck_restart(int offset_ps);
    tck_run = 0;
    wait (tck_parked);
    @(posedge clk);
    #(offset_ps / 1000.0);
    tck_offset_ps = offset_ps;
    tck_rises_from = tck_rises;
    tck_run = 1;
  endtask

  // tdo moves on falling edges of tck only
  always @(tdo)
    if (powered_up && trst_n === 1'b1 && tck === 1'b1)
      fail("tdo changed while tck was high");

  // ---------------------------------------------------------------- beat timing
  // Cycles count from the first beat taken after the record starts.
  function automatic void note_timing(string what);
    if (!timing_on)
      return;
    if (timing_start < 0)
      timing_start = cycle;
    timing_log.push_back($sformatf("cycle %0d %s", cycle - timing_start, what));
  endfunction

  // ---------------------------------------------------------------- output checks
  function automatic void take_output_beat();
    int        count;
    hje_packet packet;
    bit [63:0] pair;

    case (m_axis_tkeep)
      32'h0000_0000: count = 0;
      32'h0000_00FF: count = 1;
      32'h0000_FFFF: count = 2;
      32'h00FF_FFFF: count = 3;
      32'hFFFF_FFFF: count = 4;
      default: begin
        fail($sformatf("tkeep %h is not contiguous from slot 0", m_axis_tkeep));
        count = 0;
      end
    endcase
    if (!m_axis_tlast && m_axis_tuser != 2'b00)
      fail($sformatf("tuser %b on a beat without tlast", m_axis_tuser));
    if (!m_axis_tlast && count == 0)
      fail("output beat without pairs and without tlast");

    if (model.expected.size() == 0) begin
      fail($sformatf("output beat (tkeep %h, tlast %b) with no data packet outstanding",
                     m_axis_tkeep, m_axis_tlast));
      return;
    end
    packet = model.expected[0];

    for (int k = 0; k < count; k++) begin
      pair = m_axis_tdata[64*k +: 64];
      if (!packet.take(pair))
        fail($sformatf("packet %0d: pair (probe %h, build %h) not expected", packet.id,
                       pair[31:0], pair[63:32]));
      else if (packet.first_pair_cycle < 0)
        packet.first_pair_cycle = cycle;
      pairs_out++;
    end

    if (m_axis_tlast) begin
      if (!packet.closed)
        fail($sformatf("packet %0d: tlast before its input packet ended", packet.id));
      else if (packet.remaining != 0) begin
        fail($sformatf("packet %0d: tlast with %0d of %0d pairs missing", packet.id,
                       packet.remaining, packet.total));
        foreach (packet.pairs[missing])
          $display("  missing pair (probe %0d, build %0d)", missing[31:0], missing[63:32]);
      end
      if (packet.closed && m_axis_tuser !== packet.flags)
        fail($sformatf("packet %0d: tuser %b, expected %b", packet.id, m_axis_tuser, packet.flags));
      if (packet.first_pair_cycle >= 0)
        first_pair_delay[packet.id] = packet.first_pair_cycle - packet.first_beat_cycle;
      void'(model.expected.pop_front());
      packets_out++;
    end
  endfunction

  function automatic void check_output();
    if (monitor_quiet || !powered_up || !rst_n || reset_high_count <= 2) begin
      held_valid = 0;
      return;
    end

    if (m_axis_tvalid !== 1'b1) begin
      if (m_axis_tvalid !== 1'b0)
        fail("m_axis_tvalid is unknown");
      if (held_valid)
        fail("m_axis_tvalid fell before the beat was taken");
      held_valid = 0;
      return;
    end

    if (held_valid) begin
      if (m_axis_tkeep !== held_keep || m_axis_tlast !== held_last || m_axis_tuser !== held_user)
        fail("output beat changed while stalled");
      for (int k = 0; k < 4; k++)
        if (held_keep[8*k] && m_axis_tdata[64*k +: 64] !== held_data[64*k +: 64])
          fail($sformatf("pair %0d changed while stalled", k));
    end

    if (m_axis_tready !== 1'b1) begin
      held_valid = 1;
      held_data  = m_axis_tdata;
      held_keep  = m_axis_tkeep;
      held_last  = m_axis_tlast;
      held_user  = m_axis_tuser;
      return;
    end

    held_valid        = 0;
    last_output_cycle = cycle;
    note_timing($sformatf("output keep %h last %b user %b", m_axis_tkeep, m_axis_tlast, m_axis_tuser));
    take_output_beat();
  endfunction

  // ---------------------------------------------------------------- cycle process
  // One process samples, checks and drives on every clock edge, so that
  // transfers, resets and the model stay in a fixed order.
  always @(posedge clk) begin
    bit ready_next;

    cycle = cycle + 1;

    // reset pin
    if (rst_n === 1'b1) begin
      if (reset_low_count != 0)
        reset_last_low = reset_low_count;
      reset_low_count  = 0;
      reset_high_count = reset_high_count + 1;
    end
    else begin
      reset_low_count  = reset_low_count + 1;
      reset_high_count = 0;
    end
    core_in_reset = reset_low_count >= 5 ||
                    (reset_high_count >= 1 && reset_high_count <= 3 && reset_last_low >= 5);
    if (core_in_reset) begin
      if (s_axis_tready !== 1'b0)
        fail("s_axis_tready is not low while the core is in reset");
      if (m_axis_tvalid !== 1'b0)
        fail("m_axis_tvalid is not low while the core is in reset");
    end
    if (ready_pending && s_axis_tready === 1'b1) begin
      ready_pending = 0;
      if (cycle - release_cycle > 12)
        fail($sformatf("s_axis_tready rose %0d cycles after rst_n", cycle - release_cycle));
    end

    // input transfer
    if (offering && s_axis_tready === 1'b1) begin
      if (input_must_stall)
        fail("input beat accepted while MBIST_RUN holds the input");
      model.take_beat(offered.data, offered.last, offered.user, cycle);
      note_timing($sformatf("input last %b user %b", offered.last, offered.user));
      offering          = 0;
      last_accept_cycle = cycle;
    end

    // output transfer
    check_output();

    // figure window
    if (cycle == window_from) begin
      window_keys_from  = model.probe_keys;
      window_pairs_from = pairs_out;
    end
    if (cycle == window_to) begin
      window_keys  = model.probe_keys - window_keys_from;
      window_pairs = pairs_out - window_pairs_from;
    end

    // reset pin pulse
    if (reset_request > 0) begin
      reset_cycles  = reset_request;
      reset_request = 0;
      rst_n        <= 1'b0;
      model_reset_request = 1;
    end
    else if (reset_cycles > 0) begin
      reset_cycles = reset_cycles - 1;
      if (reset_cycles == 0) begin
        rst_n        <= 1'b1;
        release_cycle = cycle;
        ready_pending = 1;
      end
    end

    // model reset
    if (model_reset_request) begin
      model_reset_request = 0;
      model.reset();
      send_queue.delete();
      offering     = 0;
      staged_valid = 0;
      held_valid   = 0;
    end

    // next input beat
    if (!offering) begin
      if (!staged_valid && send_queue.size() != 0) begin
        staged       = send_queue.pop_front();
        staged_valid = 1;
        gap_left     = staged.gap;
      end
      if (staged_valid) begin
        if (gap_left > 0) begin
          gap_left = gap_left - 1;
        end
        else begin
          offered      = staged;
          offering     = 1;
          staged_valid = 0;
        end
      end
    end
    s_axis_tvalid <= offering;
    s_axis_tdata  <= offered.data;
    s_axis_tlast  <= offered.last;
    s_axis_tuser  <= offered.user;

    // output ready
    case (ready_mode)
      READY_RANDOM: ready_next = ready_random.chance(ready_percent);
      READY_BURSTY: begin
        if (stall_left > 0) begin
          stall_left = stall_left - 1;
          ready_next = 0;
        end
        else if (ready_random.chance(1)) begin
          stall_left = ready_random.range(50, 400);
          ready_next = 0;
        end
        else begin
          ready_next = ready_random.chance(ready_percent);
        end
      end
      default: ready_next = 1;
    endcase
    m_axis_tready <= ready_next;

    // scan ports
    if (scan_shift || scan_noise)
      scan_in <= ready_random.next();
    else
      scan_in <= '0;
    if (scan_noise)
      scan_en <= ready_random.chance(50);
    else
      scan_en <= scan_enable;
    if (scan_check_enable && scan_out !== '0)
      fail($sformatf("scan_out %h outside SCAN_MODE", scan_out));

    if (cycle >= watchdog_limit) begin
      fail($sformatf("watchdog: %0d cycles in test %s", cycle, test_name));
      finish_run();
    end
  end

  // ---------------------------------------------------------------- waiting
  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  function automatic bit bench_idle();
    return send_queue.size() == 0 && !staged_valid && !offering && model.idle();
  endfunction

  // input taken, output seen
  task automatic wait_idle(int quiet = 20, int limit = 100000);
    longint start;
    start = cycle;
    while (!bench_idle()) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("timeout: %0d beats to send, last beat taken in cycle %0d, last output in cycle %0d",
                       send_queue.size() + offering + staged_valid, last_accept_cycle, last_output_cycle));
        if (model.expected.size() != 0)
          $display("oldest of %0d packets outstanding: %0d, %s, %0d of %0d pairs missing, first beat in cycle %0d, %s",
                   model.expected.size(), model.expected[0].id, model.expected[0].build ? "build" : "probe",
                   model.expected[0].remaining, model.expected[0].total, model.expected[0].first_beat_cycle,
                   model.expected[0].closed ? "closed" : "open");
        finish_run();
      end
    end
    wait_cycles(quiet);
  endtask

  task automatic wait_accepted();
    while (send_queue.size() != 0 || staged_valid || offering)
      @(posedge clk);
  endtask

  // ---------------------------------------------------------------- core reset
  // The cycle process may take the request at this edge or the next one.
  task automatic pin_reset(int length);
    reset_request = length;
    do
      @(posedge clk);
    while (reset_request > 0 || reset_cycles > 0);
  endtask

  // ---------------------------------------------------------------- input stimulus
  function automatic void push_beat(logic [255:0] data, bit last, bit user, int gap = 0);
    beat_t beat;
    beat.data = data;
    beat.last = last;
    beat.user = user;
    beat.gap  = gap;
    send_queue.push_back(beat);
  endfunction

  function automatic void send_config(int width, bit encoding, bit phase, int item_count,
                                      bit clear = 0, bit set_base = 0,
                                      logic [31:0] base_row = '0, int gap = 0);
    push_beat(config_word(width, encoding, phase, clear, set_base, base_row, item_count), 1, 1, gap);
    tb_width    = width;
    tb_encoding = encoding;
    tb_count    = item_count;
  endfunction

  // bit 9 set, applied as any other configuration beat
  function automatic void send_config_bit_9(int width, bit encoding, bit phase, int item_count,
                                            bit clear = 0, bit set_base = 0,
                                            logic [31:0] base_row = '0);
    logic [255:0] word;
    word    = config_word(width, encoding, phase, clear, set_base, base_row, item_count);
    word[9] = 1'b1;
    push_beat(word, 1, 1);
    tb_width    = width;
    tb_encoding = encoding;
    tb_count    = item_count;
  endfunction

  // tlast low or a reserved bit, with or without bit 9
  function automatic void send_bad_config(int kind, int width, bit encoding, bit phase,
                                          int item_count, bit clear, bit bit_9 = 0);
    logic [255:0] word;
    word    = config_word(width, encoding, phase, clear, 0, '0, item_count);
    word[9] = bit_9;
    case (kind)
      0: push_beat(word, 0, 1);
      1: begin
        word[10 + stimulus.range(0, 21)] = 1'b1;
        push_beat(word, 1, 1);
      end
      default: begin
        word[96 + stimulus.range(0, 159)] = 1'b1;
        push_beat(word, 1, 1);
      end
    endcase
  endfunction

  // Packs every item given; the configured item_count decides how many are
  // decoded. Bits past the items are random, or 0 with zero_fill.
  function automatic void send_items(item_t items[$], int gap_chance = 0, int gap_max = 0,
                                     bit last = 1, int keep_beats = -1, int last_gap = 0,
                                     bit zero_fill = 0);
    int           size;
    int           beats;
    int           position;
    logic [47:0]  value;
    logic [255:0] words[$];
    int           gap;

    size  = tb_encoding ? tb_width + 16 : tb_width;
    beats = (items.size() * size + 255) / 256;
    if (beats == 0)
      beats = 1;
    for (int b = 0; b < beats; b++)
      words.push_back(zero_fill ? '0 : stimulus.word());
    foreach (items[i]) begin
      value = 48'(items[i].key) & ((48'h1 << tb_width) - 1);
      if (tb_encoding)
        value |= 48'(items[i].length[15:0]) << tb_width;
      for (int b = 0; b < size; b++) begin
        position = i * size + b;
        words[position / 256][position % 256] = value[b];
      end
    end
    if (keep_beats >= 0 && keep_beats < beats)
      beats = keep_beats;
    for (int b = 0; b < beats; b++) begin
      gap = 0;
      if (b != 0 && gap_chance > 0 && stimulus.chance(gap_chance))
        gap = stimulus.range(1, gap_max);
      if (b != 0 && b == beats - 1 && last_gap > 0)
        gap = last_gap;
      push_beat(words[b], last && b == beats - 1, 0, gap);
    end
  endfunction

  function automatic item_t item(logic [31:0] key, int length = 1);
    item_t result;
    result.key    = key;
    result.length = length;
    return result;
  endfunction

  // evenly hashed keys
  function automatic logic [31:0] table_key(int index);
    return key_with_hash(10'(index % 1024), 22'((index / 1024) * 499 + 341));
  endfunction

  function automatic logic [31:0] miss_key(int index);
    return key_with_hash(10'(index % 1024), 22'h3FFFFF - 22'(index / 1024));
  endfunction

  function automatic logic [31:0] random_key(int width);
    logic [31:0] key;
    key = stimulus.next();
    if (width < 32)
      key &= (32'h1 << width) - 1;
    return key;
  endfunction

  // build packet of table keys
  function automatic void build_keys(int first, int count, bit clear = 0);
    item_t items[$];
    send_config(32, 0, 0, count, clear);
    for (int i = 0; i < count; i++)
      items.push_back(item(table_key(first + i)));
    send_items(items);
  endfunction

  // ---------------------------------------------------------------- TAP
  task automatic tap_step(bit tms_value, bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  // trst_n pulse, then Run-Test/Idle
  task automatic tap_reset_pin();
    bit out;
    tck_run = 1;
    @(negedge tck);
    trst_n = 1'b0;
    tms    = 1'b1;
    @(negedge tck);
    @(negedge tck);
    trst_n = 1'b1;
    tap_step(1, 0, out);
    tap_step(0, 0, out);
  endtask

  // instruction scan
  task automatic tap_ir(logic [3:0] code);
    bit         out;
    logic [3:0] captured;
    tap_step(1, 0, out);
    tap_step(1, 0, out);
    tap_step(0, 0, out);
    tap_step(0, 0, out);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], out);
      captured[i] = out;
    end
    tap_step(1, 0, out);
    tap_step(0, 0, out);
    if (captured !== 4'b0001)
      fail($sformatf("Capture-IR gave %b, expected 0001", captured));
  endtask

  task automatic tap_dr(int length, logic [63:0] data_in, output logic [63:0] data_out);
    bit out;
    data_out = '0;
    tap_step(1, 0, out);
    tap_step(0, 0, out);
    tap_step(0, 0, out);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], out);
      data_out[i] = out;
    end
    tap_step(1, 0, out);
    tap_step(0, 0, out);
  endtask

  // scans through the pause states
  task automatic check_paused_scans();
    bit          out;
    logic [3:0]  code;
    logic [3:0]  captured;
    logic [31:0] value;

    code = IR_IDCODE;
    tap_step(1, 0, out);
    tap_step(1, 0, out);
    tap_step(0, 0, out);
    tap_step(0, 0, out);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 1 || i == 3, code[i], out);
      captured[i] = out;
      if (i == 1) begin
        tap_step(0, 0, out);
        tap_step(0, 0, out);
        tap_step(1, 0, out);
        tap_step(0, 0, out);
      end
    end
    tap_step(1, 0, out);
    tap_step(0, 0, out);
    if (captured !== 4'b0001)
      fail($sformatf("Capture-IR through Pause-IR gave %b", captured));

    tap_step(1, 0, out);
    tap_step(0, 0, out);
    tap_step(0, 0, out);
    for (int i = 0; i < 32; i++) begin
      tap_step(i == 15 || i == 31, 0, out);
      value[i] = out;
      if (i == 15) begin
        tap_step(0, 0, out);
        tap_step(0, 0, out);
        tap_step(0, 0, out);
        tap_step(1, 0, out);
        tap_step(0, 0, out);
      end
    end
    tap_step(1, 0, out);
    tap_step(0, 0, out);
    if (value !== IDCODE_VALUE)
      fail($sformatf("IDCODE through Pause-DR read %h", value));

    // scans without a shift
    tap_ir(IR_BYPASS);
    tap_step(1, 0, out);
    tap_step(1, 0, out);
    tap_step(0, 0, out);
    tap_step(1, 0, out);
    tap_step(1, 0, out);
    tap_step(0, 0, out);
    tap_step(1, 0, out);
    tap_step(0, 0, out);
    tap_step(1, 0, out);
    tap_step(1, 0, out);
    tap_step(0, 0, out);
    check_idcode("IR scan without a shift");
  endtask

  task automatic check_idcode(string where);
    logic [63:0] value;
    tap_dr(32, '0, value);
    if (value[31:0] !== IDCODE_VALUE)
      fail($sformatf("%s: IDCODE read %h", where, value[31:0]));
  endtask

  // one-bit delay, captures 0
  task automatic check_bypass(string where);
    logic [63:0] pattern;
    logic [63:0] value;
    pattern = 64'hB5;
    tap_dr(9, pattern, value);
    if (value[8:0] !== {pattern[7:0], 1'b0})
      fail($sformatf("%s: bypass shifted %b for %b", where, value[8:0], pattern[8:0]));
  endtask

  task automatic mbist_poll(output bit done, output logic [19:0] fail_bits);
    logic [63:0] value;
    tap_dr(MBIST_BITS, '0, value);
    done      = value[0];
    fail_bits = value[20:1];
  endtask

  // poll whose capture falls at least two and a half tck periods after
  // the given cycle
  task automatic mbist_poll_from(longint from, output bit done, output logic [19:0] fail_bits);
    while (cycle < from)
      @(posedge clk);
    mbist_poll(done, fail_bits);
  endtask

  // MBIST run through the TAP
  task automatic mbist_run(logic [19:0] expected_fail, bit traffic);
    bit          done;
    logic [19:0] fail_bits;
    int          polls;
    longint      issued;

    tap_ir(IR_MBIST_RUN);
    issued = cycle;
    wait_cycles(40);
    input_must_stall = 1;

    mbist_poll(done, fail_bits);
    if (done !== 1'b0)
      fail("MBIST done at the first poll");
    polls = 0;

    // With nothing in flight the run length is fixed. A poll captures
    // two and a half to three and a half tck periods after it starts, so
    // done must still be clear at the first capture below and set at the
    // second.
    if (!traffic) begin
      mbist_poll_from(issued + MBIST_CLEAR, done, fail_bits);
      polls++;
      if (done !== 1'b0)
        fail($sformatf("MBIST done less than %0d cycles and four tck periods after the instruction", MBIST_CLEAR));
      mbist_poll_from(issued + MBIST_CYCLES, done, fail_bits);
      polls++;
      if (done !== 1'b1)
        fail($sformatf("MBIST not done %0d cycles and two tck periods after the instruction", MBIST_CYCLES));
    end
    while (!done && polls < 12) begin
      wait_cycles(400);
      mbist_poll(done, fail_bits);
      polls++;
    end
    if (done !== 1'b1)
      fail("MBIST not done after 12 polls");
    else if (fail_bits !== expected_fail)
      fail($sformatf("MBIST fail flags %h, expected %h", fail_bits, expected_fail));
    $display("MBIST done after %0d polls, fail flags %h", polls + 1, fail_bits);

    if (model.expected.size() != 0)
      fail($sformatf("%0d output packets still outstanding when MBIST finished", model.expected.size()));
    if (traffic && model.beats_taken == 0)
      fail("no traffic before MBIST_RUN");

    // Withdraw the held beat, because leaving MBIST_RUN resets the core.
    model_reset_request = 1;
    wait_cycles(2);
    input_must_stall = 0;
    tap_ir(IR_BYPASS);
    wait_cycles(40);
  endtask

  // ---------------------------------------------------------------- timing from idle
  // A core reset, a build and a configuration beat, then three one-beat
  // probe packets, each into the idle engine, with every input and
  // output beat recorded: a lone match in lane 7, eight matches, and a
  // run of eight rows.
  task automatic timing_run(output string log[$]);
    item_t items[$];

    pin_reset(8);
    build_keys(0, 64, 0);
    send_config(32, 0, 1, 8);
    wait_idle(40);

    timing_log.delete();
    timing_start = -1;
    timing_on    = 1;
    for (int packet = 0; packet < 3; packet++) begin
      items.delete();
      for (int lane = 0; lane < 8; lane++)
        case (packet)
          0:       items.push_back(lane == 7 ? item(table_key(7)) : item(miss_key(lane)));
          1:       items.push_back(item(table_key(8 + lane)));
          default: items.push_back(item(table_key(20)));
        endcase
      send_items(items);
      wait_idle(40);
    end
    timing_on = 0;
    log = timing_log;
  endtask

  function automatic void compare_timing(string what, string expected[$], string seen[$]);
    if (expected.size() == 0) begin
      fail($sformatf("%s: no reference timing", what));
      return;
    end
    for (int i = 0; i < expected.size() || i < seen.size(); i++) begin
      if (i >= seen.size()) begin
        fail($sformatf("%s: ends before %s", what, expected[i]));
        return;
      end
      if (i >= expected.size()) begin
        fail($sformatf("%s: %s beyond the reference", what, seen[i]));
        return;
      end
      if (seen[i] != expected[i]) begin
        fail($sformatf("%s: %s, reference %s", what, seen[i], expected[i]));
        return;
      end
    end
    $display("%s: %0d beats as in the reference", what, seen.size());
  endfunction

  // ---------------------------------------------------------------- rate burst
  // Clear, build one key per set, probe run-free at full rate, then a run
  // segment that uses every run tag more than twice.
  task automatic rate_burst(string name, output real lookups, output real pairs);
    item_t  items[$];
    longint keys_base;
    longint start_cycle;
    longint start_keys;
    longint start_pairs;

    wait_idle();
    ready_mode = READY_ALWAYS;
    send_config(32, 0, 0, 1024, 1, 1, '0);
    for (int i = 0; i < 1024; i++)
      items.push_back(item(table_key(i)));
    send_items(items);

    items.delete();
    send_config(32, 0, 1, 2400);
    for (int i = 0; i < 2400; i++)
      items.push_back(item(table_key(i % 1024)));
    send_items(items);

    keys_base = model.probe_keys;
    while (model.probe_keys - keys_base < 400)
      @(posedge clk);
    start_cycle = cycle;
    start_keys  = model.probe_keys;
    start_pairs = pairs_out;
    while (model.probe_keys - keys_base < 2000)
      @(posedge clk);
    lookups = real'(model.probe_keys - start_keys) / real'(cycle - start_cycle);
    pairs   = real'(pairs_out - start_pairs) / real'(cycle - start_cycle);
    $display("%s burst: %0.3f lookups and %0.3f pairs per cycle", name, lookups, pairs);

    // runs in every partition
    items.delete();
    send_config(32, 0, 1, 1200);
    for (int b = 0; b < 150; b++)
      for (int p = 0; p < 4; p++) begin
        items.push_back(item(table_key(4 * b + p)));
        items.push_back(item(table_key(4 * b + p)));
      end
    send_items(items);
    wait_idle();
  endtask

  // ---------------------------------------------------------------- full table
  // Every way of every set, then a key of the same set that is not there.
  task automatic full_table();
    item_t items[$];

    wait_idle();
    send_config(32, 0, 0, 4096, 1, 1, 32'h0010_0000);
    for (int i = 0; i < 4096; i++)
      items.push_back(item(table_key(i)));
    send_items(items);

    items.delete();
    send_config(32, 0, 0, 4);
    for (int i = 0; i < 4; i++)
      items.push_back(item(miss_key(4096 + 257 * i)));
    send_items(items);

    items.delete();
    send_config(32, 0, 1, 8192);
    for (int i = 0; i < 4096; i++) begin
      items.push_back(item(table_key(4095 - i)));
      items.push_back(item(miss_key(i)));
    end
    send_items(items);
    wait_idle();
  endtask

  // ---------------------------------------------------------------- test: workload
  task automatic test_workload();
    item_t  items[$];
    longint start;
    real    lookups;
    real    pairs;

    watchdog_limit = 60000;
    send_config(32, 0, 0, 2048, 1, 1, '0);
    for (int i = 0; i < 2048; i++)
      items.push_back(item(table_key(i)));
    send_items(items);
    wait_idle();

    items.delete();
    send_config(32, 0, 1, 14400);
    for (int i = 0; i < 14400; i++)
      items.push_back(item(table_key(i % 2048)));
    send_items(items);
    while (model.probe_keys == 0)
      @(posedge clk);
    start       = cycle;
    window_from = start + 300;
    window_to   = start + 2800;
    wait_idle();

    if (window_keys == 0)
      fail("no probe keys in the figure window");
    lookups = real'(window_keys) / 2500.0;
    pairs   = real'(window_pairs) / 2500.0;
    $display("FIGURE lookups_per_cycle %0.3f", lookups);
    $display("FIGURE pairs_per_cycle %0.3f", pairs);
  endtask

  // ---------------------------------------------------------------- test: latency
  task automatic test_latency();
    item_t items[$];
    int    id;
    int    hit_lane;

    watchdog_limit = 40000;
    build_keys(0, 512, 1);
    wait_idle();

    // lane 7 match on an idle engine
    send_config(32, 0, 1, 8);
    wait_idle(60);
    for (int lane = 0; lane < 7; lane++)
      items.push_back(item(miss_key(lane)));
    items.push_back(item(table_key(7)));
    id = model.packets_made;
    send_items(items);
    wait_idle(60);
    if (!first_pair_delay.exists(id))
      fail("no pair for the latency probe");
    else
      $display("FIGURE first_match_cycles %0d", first_pair_delay[id]);

    // match in each lane
    for (hit_lane = 0; hit_lane < 8; hit_lane++) begin
      items.delete();
      for (int lane = 0; lane < 8; lane++)
        items.push_back(lane == hit_lane ? item(table_key(100 + lane)) : item(miss_key(200 + lane)));
      id = model.packets_made;
      send_items(items);
      wait_idle(40);
      if (first_pair_delay.exists(id))
        $display("lane %0d: first match after %0d cycles", hit_lane, first_pair_delay[id]);
      else
        fail($sformatf("no pair for the probe in lane %0d", hit_lane));
    end

    // run of 100 beats
    items.delete();
    send_config(32, 0, 1, 800);
    for (int i = 0; i < 800; i++)
      items.push_back(item(table_key(300)));
    id = model.packets_made;
    send_items(items);
    wait_idle();
    if (!first_pair_delay.exists(id))
      fail("no pair for the long run");
    else if (first_pair_delay[id] > MATCH_GOAL)
      fail($sformatf("first pair of the long run after %0d cycles", first_pair_delay[id]));
    else
      $display("long run: first pair after %0d cycles", first_pair_delay[id]);
  endtask

  // ---------------------------------------------------------------- test: formats
  task automatic test_formats();
    item_t       items[$];
    logic [31:0] pool[$];
    logic [31:0] key;
    logic [31:0] full_set[5];

    watchdog_limit = 80000;

    // key widths 1 to 32
    for (int width = 1; width <= 32; width++) begin
      pool.delete();
      for (int i = 0; i < 6; i++)
        pool.push_back(random_key(width));
      items.delete();
      if (width % 2 == 0) begin
        send_config(width, 0, 0, 6, 1);
        foreach (pool[i])
          items.push_back(item(pool[i]));
      end
      else begin
        send_config(width, 1, 0, 5, 1);
        for (int i = 0; i < 5; i++)
          items.push_back(item(pool[i], stimulus.range(0, 5)));
      end
      send_items(items);

      items.delete();
      if (width % 2 == 0) begin
        send_config(width, 1, 1, 7);
        for (int i = 0; i < 7; i++) begin
          key = stimulus.chance(70) ? pool[stimulus.range(0, 5)] : random_key(width);
          items.push_back(item(key, stimulus.range(0, 4)));
        end
      end
      else begin
        send_config(width, 0, 1, 12);
        for (int i = 0; i < 12; i++) begin
          key = stimulus.chance(70) ? pool[stimulus.range(0, 5)] : random_key(width);
          items.push_back(item(key));
        end
      end
      send_items(items);
    end
    wait_idle();

    // run-length build repeats
    items.delete();
    send_config(32, 1, 0, 4, 1, 1, 32'd1000);
    items.push_back(item(table_key(1), 1));
    items.push_back(item(table_key(2), 3));
    items.push_back(item(table_key(3), WAYS + 2));
    items.push_back(item(table_key(4), 0));
    send_items(items);
    items.delete();
    send_config(32, 0, 1, 5);
    for (int i = 0; i < 5; i++)
      items.push_back(item(table_key(i)));
    send_items(items);
    wait_idle();

    // five keys in one set
    items.delete();
    send_config(32, 0, 0, 5, 1);
    for (int i = 0; i < 5; i++) begin
      full_set[i] = key_with_hash(10'h2C7, 22'(1000 + 17 * i));
      items.push_back(item(full_set[i]));
    end
    send_items(items);
    items.delete();
    send_config(32, 0, 1, 10);
    for (int i = 0; i < 10; i++)
      items.push_back(item(full_set[i % 5]));
    send_items(items);
    items.delete();
    send_config(32, 0, 1, 3, 1);
    items.push_back(item(full_set[4]));
    items.push_back(item(full_set[0]));
    items.push_back(item(full_set[4]));
    send_items(items);
    wait_idle();

    // repeated inserts
    build_keys(10, 16, 1);
    items.delete();
    send_config(32, 0, 0, 3);
    items.push_back(item(table_key(10)));
    items.push_back(item(table_key(10)));
    items.push_back(item(table_key(50)));
    send_items(items);
    items.delete();
    send_config(32, 0, 1, 4);
    items.push_back(item(table_key(10)));
    items.push_back(item(table_key(60)));
    items.push_back(item(table_key(11)));
    items.push_back(item(table_key(50)));
    send_items(items);
    items.delete();
    send_config(32, 0, 0, 1);
    items.push_back(item(table_key(60)));
    send_items(items);
    items.delete();
    send_config(32, 0, 1, 2);
    items.push_back(item(table_key(60)));
    items.push_back(item(table_key(10)));
    send_items(items);
    wait_idle();

    // padding after item_count
    build_keys(0, 64, 1);
    items.delete();
    send_config(32, 0, 1, 5);
    for (int i = 0; i < 8; i++)
      items.push_back(item(table_key(i)));
    send_items(items);
    items.delete();
    send_config(32, 0, 1, 3);
    for (int i = 0; i < 24; i++)
      items.push_back(item(table_key(8 + i)));
    send_items(items);
    items.delete();
    send_config(32, 0, 1, 0);
    for (int i = 0; i < 16; i++)
      items.push_back(item(table_key(i)));
    send_items(items);
    items.delete();
    send_config(24, 1, 1, 3);
    for (int i = 0; i < 9; i++)
      items.push_back(item(table_key(40 + i) & 32'hFFFFFF, 2));
    send_items(items);
    wait_idle();

    // packet of misses
    items.delete();
    send_config(32, 0, 1, 8);
    for (int i = 0; i < 8; i++)
      items.push_back(item(miss_key(i)));
    send_items(items);

    // short packet
    items.delete();
    send_config(32, 0, 1, 16);
    for (int i = 0; i < 10; i++)
      items.push_back(item(table_key(i)));
    send_items(items);
    items.delete();
    send_config(32, 0, 1, 4, 1);
    for (int i = 0; i < 4; i++)
      items.push_back(item(table_key(i)));
    send_items(items);
    build_keys(0, 64, 1);
    wait_idle();

    // bad configuration beats
    send_config(32, 0, 1, 8);
    send_bad_config(0, 16, 1, 0, 3, 1);
    items.delete();
    for (int i = 0; i < 8; i++)
      items.push_back(item(table_key(i)));
    send_items(items);
    send_config(32, 0, 1, 8, 1);
    build_keys(0, 64, 0);
    send_config(32, 0, 1, 8);
    send_bad_config(1, 8, 0, 0, 2, 1);
    send_items(items);
    send_bad_config(2, 20, 1, 0, 5, 1);
    send_items(items);
    wait_idle();

    // late configuration beat
    send_config(32, 0, 1, 24, 1);
    build_keys(0, 64, 0);
    send_config(32, 0, 1, 24);
    items.delete();
    for (int i = 0; i < 24; i++)
      items.push_back(item(table_key(i)));
    send_items(items, 0, 0, 0, 2);
    send_config(32, 1, 1, 2);
    items.delete();
    items.push_back(item(table_key(30), 3));
    items.push_back(item(table_key(31), 2));
    send_items(items);
    wait_idle();

    // clear in flight
    build_keys(0, 64, 1);
    items.delete();
    send_config(32, 0, 1, 16, 1);
    for (int i = 0; i < 16; i++)
      items.push_back(item(table_key(i)));
    send_items(items);
    build_keys(0, 64, 0);
    send_config(32, 0, 1, 16);
    send_items(items);
    send_config(32, 0, 1, 16, 1);
    send_items(items);
    build_keys(64, 32, 0);
    items.delete();
    send_config(32, 0, 1, 16);
    for (int i = 0; i < 16; i++)
      items.push_back(item(table_key(2 * i + 56)));
    send_items(items);
    wait_idle();

    // build and probe alternating
    send_config(32, 0, 0, 0, 1);
    for (int round = 0; round < 6; round++) begin
      int width;
      width = round < 3 ? 32 : 12 + round;
      items.delete();
      send_config(width, 1'(round % 2), 0, 6);
      for (int i = 0; i < 6; i++)
        items.push_back(item(table_key(round * 6 + i) & ((width == 32) ? 32'hFFFFFFFF : (32'h1 << width) - 1),
                             stimulus.range(1, 3)));
      send_items(items);
      items.delete();
      send_config(width, 1'((round + 1) % 2), 1, 10);
      for (int i = 0; i < 10; i++) begin
        key = table_key(stimulus.range(0, round * 6 + 5)) & ((width == 32) ? 32'hFFFFFFFF : (32'h1 << width) - 1);
        items.push_back(item(key, stimulus.range(0, 3)));
      end
      send_items(items);
    end
    wait_idle();

    // largest counts and lengths
    build_keys(0, 16, 1);
    items.delete();
    send_config(32, 1, 0, 2);
    items.push_back(item(table_key(20), 65535));
    items.push_back(item(table_key(21), 2));
    send_items(items);
    items.delete();
    send_config(32, 1, 1, 32'hFFFF_FFFF);
    items.push_back(item(miss_key(9), 65535));
    items.push_back(item(table_key(4), 9000));
    items.push_back(item(table_key(20), 3));
    send_items(items);
    items.delete();
    send_config(32, 0, 1, 4, 1);
    for (int i = 0; i < 4; i++)
      items.push_back(item(table_key(20 + i)));
    send_items(items);
    wait_idle();

    // row counter wrap
    build_keys(0, 16, 1);
    items.delete();
    send_config(32, 1, 1, 2, 0, 1, 32'hFFFF_FFFE);
    items.push_back(item(table_key(3), 5));
    items.push_back(item(table_key(5), 2));
    send_items(items);
    items.delete();
    send_config(32, 1, 0, 1, 0, 1, 32'hFFFF_FFFF);
    items.push_back(item(table_key(700), 3));
    send_items(items);
    items.delete();
    send_config(32, 0, 1, 2);
    items.push_back(item(table_key(700)));
    items.push_back(item(table_key(3)));
    send_items(items);
    wait_idle();

    // reserved bit 9
    bit_9_alone();
    bit_9_with_reserved();
    wait_idle();

    // two-row pair closing a run-length build packet
    run_length_tail("run_length_tail_1_4_2", 32, '{1, 4, 2});
    run_length_tail("run_length_tail_1_3_2", 32, '{1, 3, 2});
    run_length_tail("run_length_tail_5_1_2", 32, '{5, 1, 2});
    run_length_tail("run_length_tail_2_2_2_2", 32, '{2, 2, 2, 2});
    run_length_tail("run_length_tail_1_1_1_0_2", 32, '{1, 1, 1, 0, 2});

    // empty pairs after it, in the same beat
    run_length_tail("run_length_tail_1_1_1_0_2_0_16_bit", 16, '{1, 1, 1, 0, 2, 0});
    run_length_tail("run_length_tail_2_2_2_2_0_16_bit", 16, '{2, 2, 2, 2, 0});
  endtask

  // ---------------------------------------------------------------- reserved bit 9
  // Each starts from a cleared table, flags and row counter.
  task automatic bit_9_alone();
    item_t items[$];
    send_config(32, 0, 0, 64, 1, 1, '0);
    for (int i = 0; i < 64; i++)
      items.push_back(item(table_key(i)));
    send_items(items);

    // the same fields again, so only a flag could differ
    send_config(32, 0, 1, 8);
    send_config_bit_9(32, 0, 1, 8);
    items.delete();
    for (int i = 0; i < 8; i++)
      items.push_back(item(table_key(i)));
    send_items(items);

    // new fields and row base
    send_config_bit_9(32, 1, 1, 3, 0, 1, 32'h0001_0000);
    items.delete();
    for (int i = 0; i < 3; i++)
      items.push_back(item(table_key(8 + i), 2));
    send_items(items);

    // clear after a short packet
    send_config(32, 0, 1, 16);
    items.delete();
    for (int i = 0; i < 16; i++)
      items.push_back(item(table_key(i)));
    send_items(items, 0, 0, 1, 1);
    send_config_bit_9(32, 0, 1, 4, 1);
    items.delete();
    for (int i = 0; i < 4; i++)
      items.push_back(item(table_key(i)));
    send_items(items);
  endtask

  task automatic bit_9_with_reserved();
    item_t items[$];
    send_config(32, 0, 0, 64, 1, 1, '0);
    for (int i = 0; i < 64; i++)
      items.push_back(item(table_key(i)));
    send_items(items);

    send_config(32, 0, 1, 8);
    items.delete();
    for (int i = 0; i < 8; i++)
      items.push_back(item(table_key(i)));
    for (int kind = 0; kind < 3; kind++) begin
      send_bad_config(kind, 16, 1, 0, 3, 1, 1);
      send_items(items);
    end
    send_config(32, 0, 1, 8, 1);
    send_items(items);
  endtask

  // ---------------------------------------------------------------- run-length build tail
  // From reset, a one-beat run-length build packet whose last pair with
  // rows has length 2, then a probe of every key once. Key i is
  // 0x11 * (i + 1), and the bits past the items are 0.
  task automatic run_length_tail(string name, int width, int lengths[$]);
    item_t items[$];

    begin_case(name);
    pin_reset(8);
    send_config(width, 1, 0, lengths.size(), 1);
    foreach (lengths[i])
      items.push_back(item(32'h11 * (i + 1), lengths[i]));
    send_items(items, 0, 0, 1, -1, 0, 1);

    items.delete();
    send_config(width, 0, 1, lengths.size());
    foreach (lengths[i])
      items.push_back(item(32'h11 * (i + 1)));
    send_items(items, 0, 0, 1, -1, 0, 1);
    end_case();
  endtask

  // ---------------------------------------------------------------- test: release 1.2 cases
  // Every case prints its own verdict, so that a run on the release 1.1
  // RTL shows which cases the revision changes.
  function automatic void begin_case(string name);
    case_name     = name;
    case_failures = failures;
  endfunction

  task automatic end_case();
    wait_idle();
    $display("CASE %s %s", case_name, failures == case_failures ? "PASS" : "FAIL");
  endtask

  task automatic test_revision();
    bit out;

    watchdog_limit = 40000;
    tck_run = 1;
    begin_case("idcode_after_trst");
    check_idcode("after trst_n");
    end_case();

    begin_case("idcode_after_tms_reset");
    tap_ir(IR_BYPASS);
    check_bypass("BYPASS");
    repeat (5)
      tap_step(1, 0, out);
    tap_step(0, 0, out);
    check_idcode("after Test-Logic-Reset");
    end_case();
    tck_run = 0;

    begin_case("bit_9_alone");
    bit_9_alone();
    end_case();

    begin_case("bit_9_with_reserved");
    bit_9_with_reserved();
    end_case();
  endtask

  // ---------------------------------------------------------------- test: runs
  task automatic test_runs();
    item_t       items[$];
    logic [31:0] keys[16];
    int          gaps[4];
    int          length;

    watchdog_limit = 80000;
    gaps = '{1, 2, 3, 10};

    // keys with one to four copies
    send_config(32, 1, 0, 16, 1, 1, 32'd5000);
    items.delete();
    for (int i = 0; i < 16; i++) begin
      keys[i] = table_key(64 + i);
      items.push_back(item(keys[i], i < 12 ? 1 + i % 4 : 0));
    end
    send_items(items);

    // runs across beats
    items.delete();
    send_config(32, 0, 1, 32);
    for (int i = 0; i < 32; i++)
      items.push_back(item(i >= 5 && i < 11 ? keys[1] : (i >= 13 && i < 27 ? keys[2] : keys[i % 16])));
    send_items(items);

    // runs across pauses
    for (int g = 0; g < 4; g++) begin
      items.delete();
      send_config(32, 0, 1, 16);
      for (int i = 0; i < 16; i++)
        items.push_back(item(i >= 4 ? keys[g] : keys[8 + g]));
      send_items(items, 0, 0, 1, -1, gaps[g]);
    end

    // repeated run-length keys
    items.delete();
    send_config(32, 1, 1, 12);
    for (int i = 0; i < 12; i++)
      items.push_back(item(i < 6 ? keys[3] : keys[5], i % 3 == 1 ? 0 : stimulus.range(1, 7)));
    send_items(items, 50, 4);

    // runs in every partition
    items.delete();
    send_config(32, 0, 1, 400);
    for (int b = 0; b < 50; b++)
      for (int p = 0; p < 4; p++) begin
        items.push_back(item(keys[4 * (b % 3) + p]));
        items.push_back(item(keys[4 * (b % 3) + p]));
      end
    send_items(items);
    wait_idle();

    // random runs
    for (int packet = 0; packet < 60; packet++) begin
      int count;
      bit encoding;
      count    = stimulus.range(1, 48);
      encoding = stimulus.chance(30);
      send_config(32, encoding, 1, count);
      items.delete();
      while (items.size() < count) begin
        logic [31:0] key;
        key    = stimulus.chance(80) ? keys[stimulus.range(0, 15)] : random_key(32);
        length = stimulus.range(1, 12);
        if (encoding)
          items.push_back(item(key, stimulus.chance(10) ? 0 : stimulus.range(1, 9)));
        else
          for (int r = 0; r < length && items.size() < count; r++)
            items.push_back(item(key));
      end
      send_items(items, 20, 12);
    end
    wait_idle();
  endtask

  // ---------------------------------------------------------------- test: stalls
  task automatic test_stalls();
    item_t       items[$];
    logic [31:0] keys[32];

    watchdog_limit = 120000;

    send_config(32, 1, 0, 32, 1);
    for (int i = 0; i < 32; i++) begin
      keys[i] = table_key(128 + i);
      items.push_back(item(keys[i], 1 + i % 4));
    end
    send_items(items);
    wait_idle();

    for (int phase = 0; phase < 4; phase++) begin
      case (phase)
        0: begin ready_mode = READY_RANDOM; ready_percent = 50; end
        1: begin ready_mode = READY_BURSTY; ready_percent = 80; end
        2: begin ready_mode = READY_RANDOM; ready_percent = 10; end
        default: begin ready_mode = READY_BURSTY; ready_percent = 30; end
      endcase

      for (int packet = 0; packet < 25; packet++) begin
        int count;
        bit encoding;
        count    = stimulus.range(1, 40);
        encoding = stimulus.chance(25);
        send_config(32, encoding, 1, count);
        items.delete();
        while (items.size() < count) begin
          logic [31:0] key;
          int          length;
          key    = stimulus.chance(85) ? keys[stimulus.range(0, 31)] : random_key(32);
          length = stimulus.chance(50) ? 1 : stimulus.range(2, 6);
          if (encoding)
            items.push_back(item(key, stimulus.range(0, 5)));
          else
            for (int r = 0; r < length && items.size() < count; r++)
              items.push_back(item(key));
        end
        // input pauses mid-burst
        send_items(items, 15, stimulus.chance(20) ? 300 : 8);
      end

      // runs in every partition
      items.delete();
      send_config(32, 0, 1, 160);
      for (int b = 0; b < 20; b++)
        for (int p = 0; p < 4; p++) begin
          items.push_back(item(keys[4 * (b % 8) + p]));
          items.push_back(item(keys[4 * (b % 8) + p]));
        end
      send_items(items);
      wait_idle();
    end
    ready_mode = READY_ALWAYS;
  endtask

  // ---------------------------------------------------------------- test: resets
  task automatic probe_traffic(int packets, int first_key);
    item_t items[$];
    send_config(32, 0, 1, 8);
    for (int packet = 0; packet < packets; packet++) begin
      items.delete();
      for (int i = 0; i < 8; i++)
        items.push_back(stimulus.chance(60) ? item(table_key(first_key + stimulus.range(0, 255)))
                                            : item(miss_key(stimulus.range(0, 4095))));
      send_items(items);
    end
  endtask

  task automatic test_resets();
    item_t items[$];

    watchdog_limit = 60000;

    // rst_n in mid-traffic
    build_keys(0, 256, 1);
    items.delete();
    send_config(32, 1, 0, 1);
    items.push_back(item(table_key(900), WAYS + 1));
    send_items(items);
    items.delete();
    send_config(32, 0, 1, 9);
    for (int i = 0; i < 8; i++)
      items.push_back(item(table_key(i)));
    send_items(items);
    wait_idle();
    ready_mode    = READY_RANDOM;
    ready_percent = 60;
    probe_traffic(200, 0);
    wait_cycles(150);
    if (model.packets_made == 0)
      fail("no traffic before the reset");
    pin_reset(10);
    while (s_axis_tready !== 1'b1)
      @(posedge clk);
    wait_idle();

    // beat waiting through reset
    reset_request = 6;
    wait_cycles(5);
    items.delete();
    for (int i = 0; i < 8; i++)
      items.push_back(item(table_key(512 + i)));
    tb_width    = 32;
    tb_encoding = 0;
    tb_count    = 8;
    send_items(items);
    while (model.beats_taken == 0)
      @(posedge clk);
    if (cycle - release_cycle > 12)
      fail("the first beat after reset was not accepted at once");
    wait_idle();

    // table after reset
    items.delete();
    send_config(32, 0, 1, 16);
    for (int i = 0; i < 8; i++) begin
      items.push_back(item(table_key(i)));
      items.push_back(item(table_key(512 + i)));
    end
    send_items(items);
    wait_idle();

    // trst_n in mid-traffic
    ready_mode = READY_ALWAYS;
    build_keys(0, 256, 1);
    probe_traffic(150, 0);
    wait_cycles(100);
    tap_reset_pin();
    wait_idle();
    tap_ir(IR_BYPASS);
    pin_reset(8);
    wait_idle();
    check_bypass("BYPASS after a core reset");
    build_keys(0, 64, 1);
    probe_traffic(40, 0);
    wait_idle();
    tck_run = 0;

    // exits from a test mode
    test_mode_swap("scan_mode_to_mbist_run", IR_SCAN_MODE, IR_MBIST_RUN);
    test_mode_swap("mbist_run_to_scan_mode", IR_MBIST_RUN, IR_SCAN_MODE);
    trst_after_mbist("trst_after_mbist_table", 0);
    trst_after_mbist("trst_after_mbist_config", 1);
    tck_run = 0;
  endtask

  // ---------------------------------------------------------------- one test mode to the other
  // A probe beat waits on m_axis while the first test instruction is
  // loaded. Loading the second one leaves the first test mode, so the
  // core reset must drop the beat.
  task automatic test_mode_swap(string name, logic [3:0] first, logic [3:0] second);
    item_t  items[$];
    longint start;

    begin_case(name);
    tck_run = 1;
    pin_reset(8);
    build_keys(0, 8, 1);
    send_config(32, 0, 1, 8);
    wait_idle();

    // beat waiting on m_axis
    ready_mode    = READY_RANDOM;
    ready_percent = 0;
    for (int i = 0; i < 8; i++)
      items.push_back(item(table_key(i)));
    send_items(items);
    wait_accepted();
    start = cycle;
    while (m_axis_tvalid !== 1'b1 && cycle - start < 200)
      @(posedge clk);

    monitor_quiet     = 1;
    scan_check_enable = 0;
    tap_ir(first);
    wait_cycles(20);
    if (m_axis_tvalid !== 1'b1)
      fail("no output beat waiting before the second test instruction");

    model_reset_request = 1;
    tap_ir(second);
    start = cycle;
    while (m_axis_tvalid !== 1'b0 && cycle - start < 40)
      @(posedge clk);
    if (m_axis_tvalid !== 1'b0)
      fail($sformatf("m_axis_tvalid still high %0d cycles after the instruction scan from %h to %h",
                     cycle - start, first, second));

    // back to functional mode
    tap_ir(IR_BYPASS);
    wait_cycles(40);
    ready_mode    = READY_ALWAYS;
    monitor_quiet = 0;
    wait_cycles(20);
    scan_check_enable = 1;
    send_config(32, 0, 1, 8);
    send_items(items);
    end_case();
    tck_run = 0;
  endtask

  // ---------------------------------------------------------------- trst_n after MBIST
  // trst_n falls TRST_LEAD_PS before a rising tck edge and rises four clk
  // cycles later. The edge is chosen so that no rising clk edge follows
  // the fall within TRST_LEAD_PS, because the exit must not hinge on clk
  // sampling the TAP between the two edges. The phase is counted from
  // tck_restart, since the simulators' time functions round to 1 ns.
  task automatic trst_before_tck_edge();
    longint period_ps;
    longint fall_ps;
    longint phase_ps;
    bit     out;

    period_ps = longint'(int'(period_ns * 1000.0));
    do begin
      @(negedge tck);
      fall_ps  = tck_offset_ps + 20000 + 40000 * (tck_rises - tck_rises_from) - TRST_LEAD_PS;
      phase_ps = fall_ps % period_ps;
    end while (phase_ps < 20 || phase_ps > period_ps - TRST_LEAD_PS - 30);
    tms = 1'b1;
    #((20000 - TRST_LEAD_PS) / 1000.0);
    trst_n = 1'b0;
    repeat (4)
      @(posedge clk);
    trst_n = 1'b1;
    tap_step(1, 0, out);
    tap_step(0, 0, out);
  endtask

  // The first case leaves a build with key 0 at row 0, which the exit
  // must clear from the table. The second leaves a format error and a
  // probe configuration, which must not survive it.
  task automatic trst_after_mbist(string name, bit configuration);
    item_t       items[$];
    bit          done;
    logic [19:0] fail_bits;

    begin_case(name);
    tck_restart(300);
    pin_reset(8);
    for (int i = 0; i < 8; i++)
      items.push_back(item(i == 0 ? 32'h0 : table_key(i)));
    if (configuration) begin
      send_bad_config(0, 16, 1, 0, 3, 0);
      send_config(32, 0, 1, 8);
    end
    else begin
      send_config(32, 0, 0, 8, 1);
      send_items(items);
      send_config(32, 0, 0, 8, 0, 1, '0);
    end
    wait_idle();

    tap_ir(IR_MBIST_RUN);
    wait_cycles(3500);
    mbist_poll(done, fail_bits);
    if (done !== 1'b1 || fail_bits !== '0)
      fail($sformatf("MBIST done %b, fail flags %h before trst_n", done, fail_bits));

    model_reset_request = 1;
    trst_before_tck_edge();
    wait_cycles(20);

    // data packets under the reset configuration
    if (configuration) begin
      tb_width    = 32;
      tb_encoding = 0;
      tb_count    = 8;
      send_items(items);
    end
    send_config(32, 0, 1, 8);
    send_items(items);
    end_case();
    tck_run = 0;
  endtask

  // ---------------------------------------------------------------- test: TAP
  task automatic test_tap();
    logic [63:0] value;
    bit          done;
    logic [19:0] fail_bits;
    string       reference[$];
    string       timing[$];

    watchdog_limit = 120000;
    tck_run = 1;

    // IDCODE and BYPASS
    check_idcode("after trst_n");
    tap_ir(IR_BYPASS);
    check_bypass("BYPASS");
    tap_ir(4'h2);
    check_bypass("code 2");
    tap_ir(4'hA);
    check_bypass("code A");
    repeat (5)
      tap_step(1, 0, value[0]);
    tap_step(0, 0, value[0]);
    check_idcode("after Test-Logic-Reset");
    tap_ir(IR_IDCODE);
    check_idcode("IDCODE loaded");
    tap_ir(IR_BYPASS);
    check_paused_scans();

    // scan_en outside SCAN_MODE
    timing_run(reference);
    scan_enable = 1;
    scan_shift  = 1;
    timing_run(timing);
    scan_enable = 0;
    scan_shift  = 0;
    compare_timing("scan_en high under BYPASS", reference, timing);

    // SCAN_MODE with scan_en low
    scan_check_enable = 0;
    tap_ir(IR_SCAN_MODE);
    timing_run(timing);
    compare_timing("SCAN_MODE with scan_en low", reference, timing);
    monitor_quiet       = 1;
    model_reset_request = 1;
    tap_ir(IR_BYPASS);
    wait_cycles(40);
    monitor_quiet = 0;
    wait_cycles(20);
    scan_check_enable = 1;

    // SCAN_MODE left by BYPASS
    build_keys(0, 256, 1);
    wait_idle();
    scan_check_enable = 0;
    monitor_quiet     = 1;
    tap_ir(IR_SCAN_MODE);
    wait_cycles(10);
    scan_enable = 1;
    scan_shift  = 1;
    wait_cycles(300);
    scan_enable = 0;
    scan_shift  = 0;
    wait_cycles(10);
    model_reset_request = 1;
    tap_ir(IR_BYPASS);
    wait_cycles(40);
    monitor_quiet = 0;
    wait_cycles(20);
    scan_check_enable = 1;
    probe_traffic(20, 0);
    build_keys(0, 64, 0);
    probe_traffic(20, 0);
    wait_idle();

    // SCAN_MODE left by trst_n
    monitor_quiet     = 1;
    scan_check_enable = 0;
    tap_ir(IR_SCAN_MODE);
    scan_enable = 1;
    scan_shift  = 1;
    wait_cycles(100);
    scan_enable = 0;
    scan_shift  = 0;
    model_reset_request = 1;
    tap_reset_pin();
    wait_cycles(40);
    monitor_quiet = 0;
    wait_cycles(20);
    scan_check_enable = 1;
    probe_traffic(20, 0);
    build_keys(0, 64, 0);
    probe_traffic(20, 0);
    wait_idle();

    // MBIST_RUN with traffic
    build_keys(0, 256, 1);
    ready_mode    = READY_RANDOM;
    ready_percent = 70;
    probe_traffic(400, 0);
    wait_cycles(100);
    mbist_run('0, 1);
    ready_mode = READY_ALWAYS;
    probe_traffic(30, 0);
    wait_idle();
    build_keys(0, 256, 1);
    probe_traffic(30, 0);
    wait_idle();

    // trst_n during MBIST_RUN
    tap_ir(IR_MBIST_RUN);
    mbist_poll(done, fail_bits);
    if (done !== 1'b0)
      fail("MBIST done still set from the previous run");
    wait_cycles(300);
    model_reset_request = 1;
    tap_reset_pin();
    wait_cycles(40);
    check_idcode("after trst_n in MBIST_RUN");
    probe_traffic(20, 0);
    build_keys(0, 128, 1);
    probe_traffic(40, 0);
    wait_idle();

    // MBIST_RUN inside a data packet
    mbist_in_packet("mbist_in_probe_packet", 1);
    mbist_in_packet("mbist_in_build_packet", 0);
  endtask

  // ---------------------------------------------------------------- MBIST_RUN inside a data packet
  // The packet's first beat is taken and the others are never offered. A
  // probe packet repeats one key, so its run stays open. The run must
  // still start, and the core reset on leaving MBIST_RUN drops the packet.
  task automatic mbist_in_packet(string name, bit probe);
    item_t       items[$];
    logic [31:0] key;
    longint      pairs_from;
    longint      start;
    longint      issued;
    bit          done;
    logic [19:0] fail_bits;

    begin_case(name);
    pin_reset(8);
    pairs_from = pairs_out;
    key = table_key(5);

    // first beat only
    if (probe) begin
      send_config(32, 0, 0, 4);
      for (int i = 0; i < 4; i++)
        items.push_back(item(key));
      send_items(items);
      items.delete();
      send_config(32, 0, 1, 24);
      for (int i = 0; i < 8; i++)
        items.push_back(item(key));
      send_items(items, 0, 0, 0);
    end
    else begin
      send_config(31, 0, 0, 24);
      for (int i = 0; i < 24; i++)
        items.push_back(item(table_key(i) & 32'h7FFF_FFFF));
      send_items(items, 0, 0, 0, 1);
    end
    wait_accepted();
    start = cycle;
    while (probe && pairs_out - pairs_from < 32 && cycle - start < 2000)
      @(posedge clk);
    if (probe && pairs_out - pairs_from != 32)
      fail($sformatf("%0d of 32 pairs left before MBIST_RUN", pairs_out - pairs_from));
    wait_cycles(50);

    // A poll that starts MBIST_CYCLES after the instruction captures at
    // least two tck periods later, so it must see done.
    tap_ir(IR_MBIST_RUN);
    issued = cycle;
    done   = 0;
    while (!done && cycle < issued + MBIST_CYCLES)
      mbist_poll(done, fail_bits);
    if (!done)
      mbist_poll(done, fail_bits);
    if (done !== 1'b1) begin
      fail($sformatf("MBIST not done %0d cycles and two tck periods after MBIST_RUN inside a packet",
                     MBIST_CYCLES));
      while (!done && cycle < issued + 12000)
        mbist_poll(done, fail_bits);
      if (done)
        $display("MBIST done at a poll %0d cycles after the instruction", cycle - issued);
      else
        $display("MBIST still not done %0d cycles after the instruction", cycle - issued);
    end
    if (done && fail_bits !== '0)
      fail($sformatf("MBIST fail flags %h after MBIST_RUN inside a packet", fail_bits));

    // leave MBIST_RUN, then whole packets
    model_reset_request = 1;
    tap_ir(IR_IDCODE);
    wait_cycles(40);
    check_idcode("after MBIST_RUN inside a packet");
    build_keys(0, 64, 1);
    probe_traffic(8, 0);
    end_case();
  endtask

  // ---------------------------------------------------------------- test: MBIST with a faulty memory
  // letters and digits, lower case
  function automatic string plain(string text);
    string result;
    byte   letter;
    result = "";
    for (int i = 0; i < text.len(); i++) begin
      letter = text.getc(i);
      if (letter >= "A" && letter <= "Z")
        letter = letter + 8'd32;
      if ((letter >= "a" && letter <= "z") || (letter >= "0" && letter <= "9"))
        result = {result, string'(letter)};
    end
    return result;
  endfunction

  // The memory models fail when every dot-separated part of the token
  // occurs, in order, in their own instance path.
  function automatic bit token_matches(string token, string path);
    string text;
    string part;
    int    from;
    int    found;
    text = plain(path);
    from = 0;
    part = "";
    for (int i = 0; i <= token.len(); i++) begin
      if (i == token.len() || token.getc(i) == ".") begin
        part  = plain(part);
        found = -1;
        for (int j = from; j + part.len() <= text.len() && found < 0; j++)
          if (text.substr(j, j + part.len() - 1) == part)
            found = j;
        if (part.len() != 0 && found < 0)
          return 0;
        if (part.len() != 0)
          from = found + part.len();
        part = "";
      end
      else begin
        part = {part, string'(token.getc(i))};
      end
    end
    return 1;
  endfunction

  function automatic logic [19:0] fault_bits(string token);
    logic [19:0] bits;
    string       path;
    for (int m = 0; m < 20; m++) begin
      if (m < 16)
        path = $sformatf("neuquen_hje_tb.dut.u_partition_%0d.u_bank_%0d.u_ram", m / 4, m % 4);
      else if (m < 18)
        path = $sformatf("neuquen_hje_tb.dut.u_context_%0d.u_ram", m - 16);
      else
        path = $sformatf("neuquen_hje_tb.dut.u_outbuf_%0d.u_ram", m - 18);
      bits[m] = token_matches(token, path);
    end
    return bits;
  endfunction

  // memories that a fault plusarg selects; one named but matching no
  // memory fails the test
  function automatic logic [19:0] fault_plusarg(string name);
    string       token;
    logic [19:0] bits;
    bits = '0;
    if ($value$plusargs({name, "=%s"}, token)) begin
      bits = fault_bits(token);
      if (bits == '0)
        fail($sformatf("no memory for +%s=%s", name, token));
    end
    return bits;
  endfunction

  // A stuck cell (+ram_fault) and two coupling faults (+ram_couple,
  // +ram_rise) may be given together, in different memories.
  task automatic test_mbist_fault();
    logic [19:0] stuck;
    logic [19:0] coupled;
    logic [19:0] rising;
    logic [19:0] expected;

    watchdog_limit = 40000;
    tck_run = 1;
    stuck   = fault_plusarg("ram_fault");
    coupled = fault_plusarg("ram_couple");
    rising  = fault_plusarg("ram_rise");
    expected = stuck | coupled | rising;
    if (expected == '0) begin
      fail("+ram_fault=TOKEN, +ram_couple=TOKEN or +ram_rise=TOKEN is missing");
      return;
    end
    $display("stuck cells %h, coupled words %h, rising couplings %h: expecting fail flags %h",
             stuck, coupled, rising, expected);
    mbist_run(expected, 0);
  endtask

  // ---------------------------------------------------------------- test: random
  task automatic test_random();
    item_t       items[$];
    logic [31:0] pool[24];
    int          width;

    watchdog_limit = 150000;
    scan_noise    = 1;
    ready_mode    = READY_BURSTY;
    ready_percent = stimulus.range(30, 100);
    width         = 32;
    foreach (pool[i])
      pool[i] = random_key(32);

    for (int packet = 0; packet < 700; packet++) begin
      int  action;
      int  count;
      int  kind;
      bit  encoding;
      bit  phase;
      bit  clear;
      bit  set_base;
      action = stimulus.range(0, 99);

      if (action < 20) begin
        if (stimulus.chance(50))
          width = 32;
        else
          width = stimulus.range(1, 31);
        encoding = stimulus.chance(40);
        phase    = stimulus.chance(60);
        count    = stimulus.range(0, 40);
        clear    = stimulus.chance(15);
        set_base = stimulus.chance(10);
        send_config(width, encoding, phase, count, clear, set_base, stimulus.next());
        continue;
      end
      if (action < 23) begin
        kind     = stimulus.range(0, 2);
        encoding = stimulus.chance(50);
        phase    = stimulus.chance(50);
        count    = stimulus.range(0, 40);
        clear    = stimulus.chance(50);
        send_bad_config(kind, stimulus.range(1, 32), encoding, phase, count, clear);
        continue;
      end

      count = tb_count;
      if (action < 27)
        count = stimulus.range(0, tb_count);
      else if (action < 32)
        count = tb_count + stimulus.range(1, 12);
      items.delete();
      while (items.size() < count) begin
        logic [31:0] key;
        int          repeats;
        key     = pool[stimulus.range(0, 23)] & ((width == 32) ? 32'hFFFFFFFF : (32'h1 << width) - 1);
        repeats = stimulus.chance(60) ? 1 : stimulus.range(2, 8);
        for (int r = 0; r < repeats && items.size() < count; r++)
          items.push_back(item(key, stimulus.chance(10) ? 0 : stimulus.range(1, 6)));
      end
      // Cut a packet short only where its first beat cannot hold every item,
      // or the closing configuration beat would find the packet complete.
      if (action < 35 && tb_count * (tb_encoding ? width + 16 : width) > 256) begin
        send_items(items, 10, 20, 0, 1);
        phase = stimulus.chance(50);
        send_config(width, tb_encoding, phase, stimulus.range(1, 30));
        continue;
      end
      send_items(items, 15, stimulus.chance(10) ? 60 : 6);
    end
    wait_idle();
    ready_mode = READY_ALWAYS;
    scan_noise = 0;
  endtask

  // ---------------------------------------------------------------- run
  initial begin
    real first_lookups;
    real first_pairs;
    real last_lookups;
    real last_pairs;
    bit  fault_run;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    model        = new();
    stimulus     = new(seed);
    ready_random = new(seed + 7);
    $display("test %s, seed %0d", test_name, seed);

    // power-up
    #1 trst_n = 1'b0;
    tap_reset_pin();
    wait (reset_cycles == 0);
    powered_up = 1;
    wait_cycles(12);
    scan_check_enable = 1;
    if (test_name != "tap" && test_name != "mbist_fault")
      tck_run = 0;

    fault_run = test_name == "mbist_fault";
    if (!fault_run)
      rate_burst("first", first_lookups, first_pairs);

    case (test_name)
      "workload":    test_workload();
      "latency":     test_latency();
      "formats":     test_formats();
      "runs":        test_runs();
      "stalls":      test_stalls();
      "resets":      test_resets();
      "tap":         test_tap();
      "mbist_fault": test_mbist_fault();
      "random":      test_random();
      "revision":    test_revision();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    // credits and tags back
    if (!fault_run) begin
      full_table();
      rate_burst("last", last_lookups, last_pairs);
      if (last_lookups < 0.97 * first_lookups || last_pairs < 0.97 * first_pairs)
        fail($sformatf("final burst slower: %0.3f and %0.3f against %0.3f and %0.3f per cycle",
                       last_lookups, last_pairs, first_lookups, first_pairs));
    end
    wait_idle();

    $display("%0d packets and %0d pairs checked in %0d cycles", packets_out, pairs_out, cycle);
    if (test_name == "workload")
      $display("FIGURE cycles %0d", cycle);
    finish_run();
  end

endmodule
