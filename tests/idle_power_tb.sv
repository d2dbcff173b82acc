// ======================================================================
// idle_power_tb.sv : full-load and idle windows for power
// ======================================================================

`timescale 1ns/1ps

module idle_power_tb;

  import hje_ref_model::*;

  localparam real  PERIOD_NS    = 0.909;
  localparam int   TABLE_KEYS   = 1024;
  localparam int   PROBE_KEYS   = 4096;
  localparam int   WINDOW       = 300;
  localparam int   RAMP         = 200;
  localparam int   QUIET        = 100;
  localparam int   TIMEOUT      = 20000;

  localparam logic RST_N_START  = 1'b1;
  localparam logic TRST_N_START = 1'b1;
  localparam logic TREADY_START = 1'b1;

  `include "tb/neuquen_hje_ports.svh"

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // ---------------------------------------------------------------- input beats
  typedef struct {
    logic [255:0] data;
    bit           last;
    bit           user;
  } beat_t;

  beat_t  beats[$];
  longint cycle      = 0;
  longint pairs      = 0;
  longint last_pairs = 0;

  function automatic logic [31:0] table_key(int index);
    return key_with_hash(10'(index % 1024), 22'((index / 1024) * 499 + 341));
  endfunction

  // eight 32-bit keys to a beat
  function automatic void send_packet(bit phase, bit clear, int first, int count);
    logic [255:0] word;
    beats.push_back('{config_word(32, 0, phase, clear, clear, '0, count), 1'b1, 1'b1});
    for (int i = 0; i < count; i += 8) begin
      word = '0;
      for (int j = 0; j < 8 && i + j < count; j++)
        word[32 * j +: 32] = table_key((first + i + j) % TABLE_KEYS);
      beats.push_back('{word, i + 8 >= count, 1'b0});
    end
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (m_axis_tvalid && m_axis_tready)
      pairs <= pairs + $countones(m_axis_tkeep) / 8;
    if (s_axis_tvalid && s_axis_tready)
      void'(beats.pop_front());
  end

  always @(negedge clk) begin
    s_axis_tvalid = beats.size() != 0;
    if (beats.size() != 0) begin
      s_axis_tdata = beats[0].data;
      s_axis_tlast = beats[0].last;
      s_axis_tuser = beats[0].user;
    end
  end

  // ---------------------------------------------------------------- windows
  // The dump starts at the full-load window and runs on through the
  // drain and the idle window; the WINDOW lines give each window's
  // bounds in the dump's own steps (ps).
  longint full_from;
  longint idle_from;

  initial begin
    string dump_file;
    if (!$value$plusargs("vcd=%s", dump_file))
      dump_file = "idle_power.vcd";

    // Both resets fall together, as at power-up; tck stays low.
    #1;
    rst_n  = 1'b0;
    trst_n = 1'b0;
    repeat (16)
      @(posedge clk);
    trst_n = 1'b1;
    rst_n  = 1'b1;
    repeat (16)
      @(posedge clk);

    send_packet(0, 1, 0, TABLE_KEYS);
    send_packet(1, 0, 0, PROBE_KEYS);

    while (pairs < RAMP && cycle < TIMEOUT)
      @(posedge clk);
    @(negedge clk);
    $dumpfile(dump_file);
    $dumpvars(0, dut);
    full_from  = cycle;
    last_pairs = pairs;
    $display("WINDOW full %0d %0d", longint'($realtime * 1000.0), longint'(($realtime + WINDOW * PERIOD_NS) * 1000.0));
    repeat (WINDOW)
      @(negedge clk);
    $display("FIGURE full_pairs_per_cycle %0.3f", real'(pairs - last_pairs) / WINDOW);

    // drain: input empty and the output quiet
    while ((beats.size() != 0 || s_axis_tvalid || m_axis_tvalid || pairs != last_pairs) && cycle < TIMEOUT) begin
      last_pairs = pairs;
      repeat (QUIET)
        @(negedge clk);
    end
    if (cycle >= TIMEOUT)
      $error("no idle state within %0d cycles", TIMEOUT);
    repeat (QUIET)
      @(negedge clk);

    idle_from = cycle;
    $display("WINDOW idle %0d %0d", longint'($realtime * 1000.0), longint'(($realtime + WINDOW * PERIOD_NS) * 1000.0));
    repeat (WINDOW)
      @(negedge clk);
    $display("FIGURE idle_pairs %0d", pairs - last_pairs);
    $finish;
  end

endmodule
