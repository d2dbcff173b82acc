.. ======================================================================
.. integration.rst : chip integration notes for Neuquen-HJE
.. ======================================================================

=====================================
Neuquen-HJE integration notes
=====================================

1 Block
=======

Neuquen-HJE is delivered as a hard block (module ``neuquen_hje``) of
296 x 222 um in ASAP7, with four hardened ``table_partition`` instances
inside. It uses M1 to M7 for signals and M8 and M9 for its power grid,
so chip signals must not be routed across it. Its function and ports are
given in the Neuquen-HJE interface specification and its construction in
the Neuquen-HJE design specification.

2 Clocks and resets
===================

The clock and reset pins must be driven as listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Pin
     - Requirement
   * - ``clk``
     - 1.1 GHz (0.909 ns) in operation and during MBIST, 10 ns during
       scan shift. The block is closed with 27 ps of setup and 8 ps of
       hold uncertainty, which must cover the jitter of the chip's
       clock.
   * - ``tck``
     - 25 MHz (40 ns), asynchronous to ``clk``.
   * - ``rst_n``
     - Asynchronous at the pin and synchronized inside by two flops on
       ``clk``. Every core flop resets synchronously, so ``clk`` must run
       while ``rst_n`` is low, and a reset pulse must span at least three
       rising edges of ``clk``.
   * - ``trst_n``
     - Asynchronous. After power-up it must be asserted while ``tck``
       runs, for the time given in the interface specification,
       section 7.

A core reset leaves the TAP alone, and ``trst_n`` leaves the core alone
unless SCAN_MODE or MBIST_RUN is the current instruction.

3 Port timing
=============

The block is closed against the outside delays of the interface
specification, section 9, and the chip's paths to and from the block
must fit within them. Because these delays are counted from the mean
clock arrival at the block's registers, skew between the chip's clock
tree and the block's comes out of the chip's share. The share inside the
block is given in the design specification, section 6.

The source of ``s_axis`` (the fetch unit) has 365 ps and must be placed
next to the south edge. The writer on ``m_axis`` has 455 ps and can sit
across the die. The TAP and scan pins have half the period of their
clock. ``rst_n`` is not timed.

The constraints assume a ``BUFx4_ASAP7_75t_L`` driving ``clk``, ``tck``
and ``rst_n``, a ``BUFx2_ASAP7_75t_L`` driving every other input, and a
load of 5 fF on every output.

4 Pins
======

The pins are on three edges, as listed in the design specification,
section 6. The input stream, ``clk`` and ``rst_n`` are on the south
edge, the output stream on the north edge and the TAP and scan pins on
the west edge. The east edge has no pins.

5 Hand-off
==========

The views below are produced by make from the repository, for the top
and for the partition. The top's views are the ones the chip needs. The
partition's views are needed only where the top is analysed with its
hierarchy.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - View
     - Contents
     - Levels
   * - GDS
     - final layout
     - top, partition
   * - LEF
     - abstract with pins and obstructions
     - top, partition
   * - Liberty
     - timing model, one for each sign-off corner
     - top, partition
   * - Netlist
     - routed Verilog netlist with the scan chains stitched
     - top, partition
   * - SPEF
     - extracted parasitics, one for each corner
     - top, partition
   * - SDC
     - constraints for each mode
     - top, partition
   * - Scan chain definition
     - the 32 chains with their flops in shift order
     - top
   * - TAP instruction map
     - instruction codes, data register widths and the MBIST fail bit
       of each memory
     - top

Measured figures of the hand-off are in the README.

6 Test access
=============

The TAP instructions and their codes are given in the interface
specification, section 8.1. Scan needs SCAN_MODE loaded before
``scan_en`` is raised. The 32 chains then shift from ``scan_in[i]`` to
``scan_out[i]`` on ``clk`` at 10 ns, in the order of the scan chain
definition file.

MBIST needs ``clk`` at speed. On MBIST_RUN the block holds
``s_axis_tready`` low and waits until its output buffer is empty, so
the writer must keep taking ``m_axis`` beats until the run starts. The
run takes about 2,600 ``clk`` cycles, and its data register is polled
until the done bit is set.

Leaving SCAN_MODE or MBIST_RUN resets the core and empties the table,
so the build table must be loaded again afterwards.

7 Power
=======

The block has one supply pair, VDD and VSS, fed from the bump array
directly above it. The bumps are at 50 um pitch with VDD and VSS in a
checkerboard, and the chip's bump plan must keep that pattern over the
block. Each bump feeds the M9 and M8 straps below its pad.

From the bumps to the cells the IR drop is budgeted at 3% at 1.25 times
peak power, which is 2.4% at peak. The top takes 1.9% of it and each
partition 0.5%. The drop in the chip's supply up to the bumps is outside
this budget. Measured power and IR figures are in the README.

8 Idle behaviour
================

The engine waits between queries with its table kept. When no beat
arrives on ``s_axis``, each branch drains and its clock gate closes,
and no command or handshake is needed from the chip. With the input
stalled, standard-cell power is at most 15% of its value at full load.
The free-running root logic, the TAP and the clock tree up to the six
gates stay clocked.

Each gate is opened one cycle before the first transfer into its
branch, so the first beat after an idle period sees the same latency as
any other. The table and the configuration are kept until a clear or a
reset.
