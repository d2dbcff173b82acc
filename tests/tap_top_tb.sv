// ======================================================================
// tap_top_tb.sv : TAP instructions and their modes on the top netlist
// ======================================================================

`timescale 1ns/1ps

module tap_top_tb;

  import hje_pkg::*;
  import hje_ref_model::*;

  localparam int  CHAINS          = 32;
  localparam int  PERIOD_NS       = 10;
  localparam real AT_SPEED_NS     = 0.909;
  localparam int  READY_CYCLES    = 40;
  localparam int  HOLD_CYCLES     = 8;
  localparam int  TRAFFIC_TIMEOUT = 20000;
  localparam int  SHOWN_ERRORS    = 10;

  localparam logic RST_N_START  = 1'b0;
  localparam logic TRST_N_START = 1'b0;
  localparam logic TREADY_START = 1'b1;

  `include "tb/neuquen_hje_ports.svh"
  `include "tap_access.svh"
  `include "scan_chain_check.svh"

  initial
    clock_period_ns = AT_SPEED_NS;

  // ---------------------------------------------------------------- input beats
  typedef struct {
    logic [255:0] data;
    bit           last;
    bit           user;
  } beat_t;

  hje_model model = new();
  beat_t    send_queue[$];
  bit       input_held  = 0;
  int       held_taken  = 0;
  int       held_cycles = 0;

  function automatic logic [31:0] table_key(int index);
    return key_with_hash(10'(index % 1024), 22'((index / 1024) * 499 + 341));
  endfunction

  function automatic logic [31:0] miss_key(int index);
    return key_with_hash(10'(index % 1024), 22'h3FFFFF - 22'(index / 1024));
  endfunction

  // configuration beat, then the items packed from bit 0 upwards
  function automatic void send_packet(bit encoding, bit phase, bit clear, logic [31:0] keys[$], int lengths[$]);
    int           size;
    int           position;
    logic [47:0]  item;
    logic [255:0] words[$];

    send_queue.push_back('{config_word(32, encoding, phase, clear, clear, 32'h100, keys.size()), 1'b1, 1'b1});
    size = encoding ? 48 : 32;
    for (int b = 0; b < (keys.size() * size + 255) / 256; b++)
      words.push_back('0);
    foreach (keys[i]) begin
      item = encoding ? {16'(lengths[i]), keys[i]} : 48'(keys[i]);
      for (int b = 0; b < size; b++) begin
        position = i * size + b;
        words[position / 256][position % 256] = item[b];
      end
    end
    foreach (words[b])
      send_queue.push_back('{words[b], b == words.size() - 1, 1'b0});
  endfunction

  always @(negedge clk) begin
    s_axis_tvalid = send_queue.size() != 0;
    if (s_axis_tvalid) begin
      s_axis_tdata = send_queue[0].data;
      s_axis_tlast = send_queue[0].last;
      s_axis_tuser = send_queue[0].user;
    end
  end

  always @(posedge clk) begin
    if (input_held)
      held_cycles++;
    if (s_axis_tvalid && s_axis_tready === 1'b1 && send_queue.size() != 0) begin
      if (input_held)
        held_taken++;
      else
        model.take_beat(send_queue[0].data, send_queue[0].last, send_queue[0].user, cycle);
      void'(send_queue.pop_front());
    end
  end

  // ---------------------------------------------------------------- output beats
  // The output is stalled one cycle in four.
  bit     watch_output = 0;
  int     traffic_errors;
  longint pairs_out;
  longint packets_out;

  function automatic void traffic_error(string message);
    traffic_errors++;
    if (traffic_errors <= SHOWN_ERRORS)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void take_output_beat();
    int        count;
    hje_packet packet;

    case (m_axis_tkeep)
      32'h0000_0000: count = 0;
      32'h0000_00FF: count = 1;
      32'h0000_FFFF: count = 2;
      32'h00FF_FFFF: count = 3;
      32'hFFFF_FFFF: count = 4;
      default: begin
        traffic_error($sformatf("tkeep %h", m_axis_tkeep));
        return;
      end
    endcase
    if (model.expected.size() == 0) begin
      traffic_error("output beat with no packet outstanding");
      return;
    end

    packet = model.expected[0];
    for (int k = 0; k < count; k++)
      if (packet.take(m_axis_tdata[64*k +: 64]))
        pairs_out++;
      else
        traffic_error($sformatf("packet %0d: pair %h not expected", packet.id, m_axis_tdata[64*k +: 64]));

    if (m_axis_tlast === 1'b1) begin
      if (!packet.closed || packet.remaining != 0)
        traffic_error($sformatf("packet %0d: tlast with %0d pairs missing", packet.id, packet.remaining));
      if (m_axis_tuser !== packet.flags)
        traffic_error($sformatf("packet %0d: tuser %b, expected %b", packet.id, m_axis_tuser, packet.flags));
      void'(model.expected.pop_front());
      packets_out++;
    end
  endfunction

  always @(posedge clk)
    if (watch_output) begin
      if ($isunknown(m_axis_tvalid))
        traffic_error("m_axis_tvalid unknown");
      else if (m_axis_tvalid && m_axis_tready)
        take_output_beat();
    end

  always @(negedge clk)
    m_axis_tready = cycle % 4 != 0;

  // ---------------------------------------------------------------- scan ports outside SCAN_MODE
  // With noise on, scan_en and scan_in toggle and must change nothing.
  bit watch_scan_out   = 0;
  bit scan_noise       = 0;
  int scan_out_checked = 0;
  int scan_out_wrong   = 0;

  always @(negedge clk) begin
    if (scan_noise) begin
      scan_en = cycle % 3 == 0;
      scan_in = 32'(cycle) * 32'h9E3779B9;
    end
    if (watch_scan_out) begin
      scan_out_checked++;
      if (scan_out !== '0)
        scan_out_wrong++;
    end
  end

  // ---------------------------------------------------------------- core left alone
  // Scans, the reset by tms and a trst_n pulse outside the test modes
  // must not reset the core.
  bit watch_ready   = 0;
  int ready_checked = 0;
  int ready_low     = 0;

  always @(posedge clk)
    if (watch_ready) begin
      ready_checked++;
      if (s_axis_tready !== 1'b1)
        ready_low++;
    end

  // ---------------------------------------------------------------- workload
  // A build of 256 keys and two probe packets: bit-packed keys with runs
  // of three and misses, and run-length pairs of one to five rows.
  task automatic run_traffic(string name);
    logic [31:0] keys[$];
    int          lengths[$];
    longint      start;
    int          packets;

    traffic_errors = 0;
    pairs_out      = 0;
    packets_out    = 0;
    start          = cycle;
    packets        = model.packets_made;

    for (int i = 0; i < 256; i++)
      keys.push_back(table_key(i));
    send_packet(0, 0, 1, keys, lengths);

    keys.delete();
    for (int i = 0; i < 96; i++)
      case (i % 8)
        0, 1, 2: keys.push_back(table_key(5 * (i / 8)));
        3:       keys.push_back(miss_key(i));
        default: keys.push_back(table_key((37 * i) % 256));
      endcase
    send_packet(0, 1, 0, keys, lengths);

    keys.delete();
    for (int i = 0; i < 24; i++) begin
      keys.push_back(i % 6 == 5 ? miss_key(500 + i) : table_key(11 * i));
      lengths.push_back(1 + i % 5);
    end
    send_packet(1, 1, 0, keys, lengths);

    while ((send_queue.size() != 0 || model.expected.size() != 0) && cycle - start < TRAFFIC_TIMEOUT)
      @(posedge clk);
    packets = model.packets_made - packets;
    report(name, traffic_errors == 0 && send_queue.size() == 0 && model.expected.size() == 0 &&
                 packets == 3 && packets_out == 3 && pairs_out == model.pairs_made,
           $sformatf("%0d of %0d packets, %0d of %0d pairs, %0d errors, %0d cycles",
                     packets_out, packets, pairs_out, model.pairs_made, traffic_errors, cycle - start));
  endtask

  // The table and the model both start empty after a core reset.
  task automatic restart_model();
    model.reset();
    send_queue.delete();
  endtask

  // ---------------------------------------------------------------- run
  initial begin
    // both resets low together, as at power-up
    repeat (4)
      @(negedge tck);
    trst_n = 1'b1;
    rst_n  = 1'b1;
    tap_idle();
    watch_scan_out = 1;
    repeat (READY_CYCLES)
      @(posedge clk);
    report("ready_after_reset", s_axis_tready === 1'b1, $sformatf("s_axis_tready %b", s_axis_tready));

    // IDCODE, BYPASS and the two TAP resets, each reset from BYPASS
    check_idcode("idcode_after_trst");
    watch_ready = 1;
    load_instruction("bypass", IR_BYPASS);
    check_bypass("bypass");
    tap_reset_tms();
    check_idcode("idcode_after_tms_reset");
    load_instruction("unlisted", 4'hA);
    check_bypass("bypass_unlisted_code");
    load_instruction("idcode", IR_IDCODE);
    check_idcode("idcode_loaded");
    load_instruction("bypass_again", IR_BYPASS);
    tap_reset_pin();
    check_idcode("idcode_after_trst_pulse");
    watch_ready = 0;
    report("core_kept_by_tap", ready_checked > 1000 && ready_low == 0,
           $sformatf("s_axis_tready low in %0d of %0d cycles", ready_low, ready_checked));

    // functional mode, scan ports toggling
    watch_output = 1;
    scan_noise   = 1;
    run_traffic("traffic_functional");
    scan_noise = 0;
    @(negedge clk);
    scan_en = 1'b0;
    scan_in = '0;

    // SCAN_MODE, shifting at the shift clock, left by BYPASS
    watch_output   = 0;
    watch_scan_out = 0;
    load_instruction("scan_mode", IR_SCAN_MODE);
    @(negedge clk);
    clock_period_ns = PERIOD_NS;
    scan_en = 1'b1;
    @(negedge clk);
    check_chains();
    report("scan_mode_chains", failures == 0, $sformatf("%0d of %0d chains shift wrongly", failures, CHAINS));
    scan_en = 1'b0;
    scan_in = '0;
    @(negedge clk);
    clock_period_ns = AT_SPEED_NS;
    repeat (4)
      @(negedge clk);

    leave_test_mode("scan_mode_exit", 0);
    restart_model();
    watch_scan_out = 1;
    watch_output   = 1;
    run_traffic("traffic_after_scan_mode");

    // MBIST_RUN with a beat offered, left by trst_n
    load_instruction("mbist_run", IR_MBIST_RUN);
    repeat (HOLD_CYCLES)
      @(posedge clk);
    @(negedge clk);
    input_held = 1;
    send_queue.push_back('{{8{32'h0BAD_BEA7}}, 1'b0, 1'b0});
    check_mbist_run('0);
    report("mbist_input_held", held_cycles > 1000 && held_taken == 0,
           $sformatf("beat taken in %0d of %0d cycles", held_taken, held_cycles));

    // The held beat is withdrawn, because leaving MBIST_RUN resets the core.
    @(negedge clk);
    send_queue.delete();
    input_held   = 0;
    watch_output = 0;
    leave_test_mode("mbist_exit_trst", 1);
    restart_model();
    watch_output = 1;
    check_idcode("idcode_after_mbist_trst");
    run_traffic("traffic_after_mbist");

    report("scan_out_outside_scan_mode", scan_out_checked > 1000 && scan_out_wrong == 0,
           $sformatf("scan_out not 0 in %0d of %0d cycles", scan_out_wrong, scan_out_checked));
    finish_bench();
  end

endmodule
