.. ======================================================================
.. integration.rst : chip integration notes for Neuquen-HJE
.. ======================================================================

=====================================
Neuquen-HJE integration notes
=====================================

1 Block
=======

Neuquen-HJE is delivered as a hard block (module ``neuquen_hje``) in
ASAP7, with four hardened ``table_partition`` instances inside. The die
is about 320 x 222 um. Its height is fixed by the stack of partitions,
and its width follows from the top netlist's cell area, so the width
can move by a few microns with the netlist. The outline is derived in
the Neuquen-HJE design specification, section 9.2. The block uses M1 to
M7 for signals and M8 and M9 for its power grid, so chip signals must
not be routed across it. Its function and ports are given in the
Neuquen-HJE interface specification and its construction in the design
specification.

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
     - Asynchronous at the pin. It is synchronized inside by two flops
       on ``clk`` and distributed by one more register, so the core
       enters and leaves reset three or four ``clk`` cycles after the
       pin changes. Every core flop resets synchronously, so ``clk``
       must run while ``rst_n`` is low, and a reset pulse must span at
       least three rising edges of ``clk``.
   * - ``trst_n``
     - Asynchronous. After power-up ``rst_n`` and ``trst_n`` must be
       low together at least once. ``tck`` need not run for the core to
       leave reset.

A core reset leaves the TAP alone, and ``trst_n`` leaves the core alone
unless SCAN_MODE or MBIST_RUN is the current instruction. When a test
mode is left by ``trst_n``, the core is held in reset until the next
rising edge of ``tck``, or until ``rst_n`` and ``trst_n`` are low
together. ``tck`` must therefore give at least one rising edge after
such a ``trst_n`` before the core is used.

3 Port timing
=============

The block is closed against the outside delays of the interface
specification, section 9, and the chip's paths to and from the block
must fit within them. Because these delays are counted from the mean
clock arrival at the block's registers, skew between the chip's clock
tree and the block's comes out of the chip's share. The share inside the
block is given in the design specification, section 6.

The source of ``s_axis`` (the fetch unit) has 365 ps and must be placed
next to the south edge. ``s_axis_tready`` leaves a flop with no gate
behind it. The writer on ``m_axis`` has 455 ps and can sit across the
die. The TAP and scan pins have half the period of their clock.
``tdo`` changes on the falling edge of ``tck``, and ``scan_out`` after
the falling edge of ``clk``, because every scan chain ends in a lockup
latch, so their outside delays count from those edges. ``rst_n`` is
bounded at one ``clk`` period to the synchronizer and has no other
timing.

The constraints assume a ``BUFx4_ASAP7_75t_L`` driving ``clk``, ``tck``
and ``rst_n``, a ``BUFx2_ASAP7_75t_L`` driving every other input, and a
load of 5 fF on every output.

4 Pins
======

The pins are on three edges. The input stream, ``clk`` and ``rst_n``
are on the south edge and the output stream on the north edge, both
within the width of the spine and its channels. The TAP and scan pins
are on the west edge, in the channel between the two west partitions.
The east edge has no pins.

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
     - timing model, one for each sign-off corner (SS, TT, FF)
     - top, partition
   * - Netlist
     - routed Verilog netlist with the scan chains stitched, without
       fillers and taps
     - top, partition
   * - SPEF
     - extracted parasitics, one for each corner
     - top, partition
   * - SDC
     - constraints for each mode
     - top, partition
   * - Scan chain definition
     - the chains with their cells in shift order and the polarity of
       each chain
     - top, partition
   * - TAP instruction map
     - instruction codes, data register widths and the MBIST fail bit
       of each memory
     - top

The flow writes the scan chain definitions as
``views/neuquen_hje_scan_chains.txt`` and
``views/table_partition_scan_chains.txt`` in each level's build folder.
Measured figures of the hand-off are in the README.

6 Test access
=============

The TAP instructions and their codes are given in the interface
specification, section 8.1. Scan needs SCAN_MODE loaded before
``scan_en`` is raised. The 32 chains then shift from ``scan_in[i]`` to
``scan_out[i]`` on ``clk`` at 10 ns, in the order of the scan chain
definition file. Each chain holds about 1,060 flops (1,060 or 1,061 in
the routed layout of commit 3a96165), and a chain inverts when its
length is odd; the file gives each chain's length and inversion.

MBIST needs ``clk`` at speed. On MBIST_RUN the block holds
``s_axis_tready`` low and waits until its queues and output buffer are
empty and it has been quiet for 15 cycles, so the writer must keep
taking ``m_axis`` beats until the run starts. The run takes about 2,600
``clk`` cycles, and its data register is polled until the done bit is
set.

Leaving SCAN_MODE or MBIST_RUN resets the core and empties the table,
so the build table must be loaded again afterwards.

7 Power
=======

The block has one supply pair, VDD and VSS, fed from the bump array
directly above it. The bumps are at 50 um pitch with VDD and VSS in a
checkerboard, and the chip's bump plan must keep that pattern over the
block. Each bump feeds the M9 and M8 straps below its pad. The supply
pins are on M9 only.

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
branch gates stay clocked.

Each gate is opened one cycle before the first transfer into its
branch. The decode gate takes its branch's own work through a register,
so the first beat after an idle period takes one cycle more to its
first match than a beat in a running stream, within the limit of 22
cycles of the design specification, section 11.2. The table and the
configuration are kept until a clear or a reset.
