.. ======================================================================
.. neuquen_hje_02_place.rst : placement, scan chains and mode pins
.. ======================================================================

=========================================
neuquen_hje 02: placement and scan chains
=========================================

The placement stage (``make place-neuquen_hje``) places the top timing
driven with every mode free, repairs the design, stitches the 32 scan
chains and times each mode at SS. The first run had three faults.

The functional mode read 432 ps short at ``scan_out``, and the mode
file named nothing::

    [WARNING STA-0349] instance '*u_test_mode_buf*' not found.
    [WARNING STA-9730] constraints/neuquen_hje_func.sdc line 20, set_case_analysis names nothing, so it does nothing.
     4843.0 v u_partition_1/clk (table_partition)
     5065.0 v u_partition_1/scan_out[4] (table_partition)
     5405.3 v scan_out[12] (out)
            -432.3   slack (VIOLATED)

Timing-driven placement drops plain buffers, and the two static buffers
that carry test mode and MBIST select are BUFx2 cells, so the case
analysis lost its pins and the modes were not separated. They are now
kept (``set_dont_touch`` in ``place.tcl``). The scan path itself was
the second fault: each chain ends in the partition's lockup latch, which
launches on the falling edge of clk, and with half the period as output
delay from the rising edge it had no time at all. ``scan_out`` is now
budgeted from the falling edge (``neuquen_hje_common.sdc``).

The third fault was in the chains. They were stitched right after global
placement, and the repair then buffered the long scan wires, from the
``scan_in`` pins on the west edge to the spine and between far flops.
The floorplan check follows a chain only through SDFH flops and lockup
latches, so it found 516 of the 12,417 flops::

    FAIL chains  32 chains, 0 to 388 flops, mean 16.1, longest 2306.2% over, 516 of 12417 flops on chains

The chains are now stitched after ``repair_design``, and the layout
sessions take the setup checks off the scan ports (``layout_modes.tcl``),
which the shift mode times at 10 ns, so placement no longer spends
buffers on them.

The table below gives the worst setup slack at SS with ideal clocks, and
the floorplan check's chain rule, for the first run, the run with the
buffers kept, the falling-edge budget and the late stitch, and the run
with the scan ports' setup taken off the layout sessions. The last lost
25 ps of placement noise against the second.

.. list-table::
   :header-rows: 1

   * - Run
     - func (ps)
     - shift (ps)
     - mbist (ps)
     - tap (ps)
     - Chains
   * - first
     - -432.3
     - -432.3
     - not run
     - not run
     - 516 flops on chains
   * - second
     - -211.7
     - +604.7
     - -211.7
     - -211.7
     - 12,417 flops, 388 or 389 a segment
   * - third
     - -237.0
     - +672.6
     - -237.0
     - -237.0
     - 12,417 flops, 387 to 389 a segment

Hold reads -8.7 ps at SS before the tree, which the clock tree stage
repairs. The chains are 1,099 or 1,100 flops long with their partition
segments (711 or 712), and 1,054 or 1,055 on the final netlist (top
segments of 342 to 344 flops). Each has one lockup latch before its
partition's ``scan_in``, and two segments one more, where they pass from
the root branch to the decode branch and from that to the emission
branch: 34 latches in all.

The target of -45 ps is missed by the RTL. The runs above used the
59,355-cell netlist; the front end now synthesizes to 44,262 cells,
which on the final 62.7 um spine (``neuquen_hje_04_grt.rst``) places at
-205.7 ps in func, mbist and tap and +695.3 ps in shift. 32 registers
miss -45 ps, all in the front end and the emitter, with 560 to 800 ps of
logic in 15 to 25 cells a path; wires add 40 to 200 ps. The worst start
and end registers are listed below.

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - End register
     - Start register
     - Logic, wire (ps)
   * - -205.7
     - ``u_emission.u_emitter.beat_data``
     - ``u_emission.u_emitter.g_lane[1].u_lane.active_count``
     - 375, 195
   * - -197.4
     - ``u_front.u_key_decoder.bundle_key``
     - ``u_front.u_key_decoder.bundle_length``
     - 715, 67
   * - -194.3
     - ``u_front.u_key_decoder.stage_1_high``
     - ``u_front.u_key_decoder.pointer``
     - 578, 109
   * - -156.5
     - ``u_front.u_key_decoder.bundle_length``
     - ``u_front.u_run_collapser.out_part``
     - 566, 78
   * - -133.9
     - ``u_front.u_key_decoder.bundle_lanes``
     - ``u_front.u_key_decoder.bundle_length``
     - 714, 66
   * - -132.0
     - ``u_front.u_key_decoder.bundle_single_row``
     - ``u_front.u_key_decoder.bundle_length``
     - 714, 64
   * - -125.8
     - ``u_front.u_run_collapser.open_key``
     - ``u_front.u_key_decoder.bundle_key``
     - 614, 114
   * - -110.8
     - ``u_front.u_run_collapser.out_payload``
     - ``u_front.u_key_decoder.bundle_length``
     - 714, 60
   * - -70.2
     - ``u_emission.u_emitter.g_lane[2].u_lane.active_count``
     - ``u_emission.u_emitter.g_lane[2].u_lane.stage_wait``
     - 602, 115
