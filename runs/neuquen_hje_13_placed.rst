.. ======================================================================
.. neuquen_hje_13_placed.rst : placed slack met, scan inputs timed
.. ======================================================================

==============================================================
neuquen_hje 13: placed slack met, scan inputs timed in layout
==============================================================

Run 12 left the top's placed slack at -51.4 ps at SS with ideal clocks,
against the project's -45 ps, and listed it as pending after two
attempts (SDFH cells free for repair, and SDFH barred at placement).
This run read the path again and fixed its cause at the placement
stage. It then found, and fixed, a functional-mode path that the layout
sessions did not time.

The placed path
===============

The path starts near the ``s_axis`` pins and ends there, 5.9 um from
its start, but the cone between runs to the front end's logic and back,
192 um of wire in all. Its last two gates drive that wire unbuffered,
because design repair only fixes slew and capacitance beyond the
library's limits and no setup repair ran before the clock tree::

   739.5  ^ _062388_/Y (NAND2x1_ASAP7_75t_L)    11.3 fF  148.4 ps slew
   870.1  ^ _062389_/Y (AND5x1_ASAP7_75t_L)     11.2 fF  149.1 ps slew
   882.4  ^ u_front.u_input_port.s_axis_tready$_DFF_P_/D (SDFHx3_ASAP7_75t_L)
   -51.0  library setup time
   -51.4  slack (VIOLATED)

The 51 ps of setup time comes from the 152 ps slew at D as much as from
the x3 size. Commit ``e8f5dca`` adds a setup repair of the failing paths
alone (``-few_cells``) after design repair, before the chains are
stitched. It changed 12 cells. The placement at ``e8f5dca``, timed at
SS with ideal clocks:

.. list-table::
   :header-rows: 1

   * - Mode
     - Run 12, ``b2a353b`` (ps)
     - Run 13, ``e8f5dca`` (ps)
   * - func, mbist, tap: worst
     - -51.4
     - +16.9
   * - func, mbist, tap: total
     - -53.1
     - 0
   * - shift: worst
     - +700.5
     - +696.0
   * - hold
     - +5.4
     - +5.4

A setup repair of every failing path instead, with the modes free,
reached +49.3 ps but resized 6,681 cells, 3,347 of them to SLVT, and
rebuilt 288 cones of logic, so the narrow repair stays.

Scan inputs in the functional mode
==================================

The first routed layout of the new placement, made with the placement
repair of ``e8f5dca`` alone, closed at +23.6 ps in the layout's own
timing, with the modes free, but the functional mode's own
timing read -75.5 ps at SS on one path::

   register     u_emission.u_buffer.spare_beat[251]$_DFFE_PP_/SI
   start        scan_in[30]
   slack        -75.5 ps
   distance     293.1 um, wire 298.5 um, 5 buffers, 1,394 ps/mm (best 325 ps/mm)

The functional mode's constraints time ``scan_in`` to each chain's first
scan input at the core period, with half of it outside, as the
specification gives for the test pins. The layout sessions had taken
the setup checks from ``scan_in`` out, so no repair buffered that wire.
Chain 30's first flop is far from the scan pins at the west end of the
channel, and in the layout of run 12 no chain's first flop had been as
far. ``e8f5dca`` keeps the setup checks of ``scan_in`` in the layout
sessions, and drops only those of ``scan_en`` and ``scan_out``, which
the functional mode holds constant.

The chain check then read 3 of 32 chains short, because repair had put
``CKINVDCx`` cells on their scan input wires and the check followed
only cells named BUF, HB and INV. It now follows clock inverters too.

Results
=======

The layout of ``e8f5dca`` in a development build, with the partition of
the same commit, is given in the table below with the figures of run
12.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12, ``b2a353b``
     - Run 13, ``e8f5dca``
   * - Flow setup at SS, every mode free
     - +19.6 ps
     - +22.1 ps
   * - Flow setup at SS, func / mbist
     - +20.4 / not recorded
     - +38.5 / +55.6 ps
   * - Flow hold at FF
     - +12.2 ps
     - +11.9 ps
   * - ECO rounds
     - 2
     - 3
   * - SLVT share of the logic cells
     - 17.2%
     - 16.3%
   * - Flat timing at SS, func / mbist / tap / shift
     - not recorded / +40.7 / +29.9 / not recorded
     - +38.5 / +53.1 / +38.5 / +313.4 ps
   * - Flat hold at FF
     - +9.6 ps
     - +9.6 ps
   * - Port register clock spread at SS
     - 18.4 ps
     - 34.4 ps (20.5 ps from the mean, rule 45.5 ps)

A sign-off run limited to slack, electrical and clocks passed all three
on this layout (84, 25 and 32 items), with +47.3 ps of setup and +11.7
ps of hold::

    PASS  slack        84 of 84 items passed, 741 s
    PASS  clocks       32 of 32 items passed, 2179 s
    figures: period_ns=0.909 setup_slack_ns=0.047349 hold_slack_ns=0.011725

The project's checks of scan shift (32 of 32 chains), four-state reset on the netlist,
the MBIST netlist runs (6 of 6) and the TAP netlist run (28 of 28)
passed on it as well. The signed build of this commit is the release
build (run record release 1.0).

The port register clock spread doubled. It is within the rule, but it
was not read further in this run.
