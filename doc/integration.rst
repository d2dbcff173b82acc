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
mode is left, by any other instruction (the other test instruction
included) or by ``trst_n``, the core stays in reset until the next
rising edge of ``tck`` (or until ``rst_n`` and ``trst_n`` are low
together), so ``tck`` must give that edge before the core is used.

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

5.1 Views
---------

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
     - constraints for each mode, with the clocks propagated
     - top, partition
   * - Scan chain definition
     - the chains with their cells in shift order and the polarity of
       each chain
     - top, partition
   * - TAP instruction map
     - instruction codes, data register lengths, and the MBIST register
       bit and macro instance of each memory
     - top

Each level's Liberty views are written from its routed database, one
corner in a session, because with several corners loaded the fast view
takes the slow corner's clock-to-output. The input drivers of the
constraints are left out, so that no arc counts the clock port's driver.
The mode pins and nets (scan enable, test mode, MBIST select) are left
free, so the test arcs are in the views too. The top's model carries no
clock crossing bounds, and section 5.4 gives what the chip must
constrain instead. The kit has one set of extraction rules, so the three
SPEF files of a level hold the same extraction.

The top's abstract carries, as part of each signal pin, the wire and via
pads of the pin's net that continue the pin inward on its own track, up
to the via where the net leaves the track. The pieces are taken from the
routed layout, on M4 and M5, and the obstruction is cut back from every
signal pin with its piece, so that a router at the chip level finds the
pin's own metal at the inner end of the pin, not an obstruction. On the
release 1.0.1 layout 542 of the 625 signal pins have such a piece, and
the other 83 leave their track through a via inside the pin. The
partition's abstract joins to its pins only the M4 obstruction
rectangles that abut a pin on its track, and elsewhere its obstruction
still covers its pins and their wires. The top's layout is routed to the
partition's abstract as it stands.

The SDC of each mode is written from the mode's constraints on the
routed layout. Its port delays refer to a register clock pin near the
mean clock arrival, as described in section 3. The memories have no layout
in the kit and are empty boxes in the GDS. The TAP instruction map is
generated from the RTL and compared with the interface specification,
section 8.1, and a difference stops the build.

5.2 Files and make targets
--------------------------

``make handoff`` writes every view of both levels and links each into
the folder ``handoff`` of the level's build folder, under the names
given below. ``make handoff-neuquen_hje`` and
``make handoff-table_partition`` do one level. The folder holds links,
so it is copied with the links followed. Views that a layout target
already writes are taken from that target.

The top's views are listed in the table below, with paths in
``build/neuquen_hje``. CORNER is ``ss``, ``tt`` or ``ff``, and MODE is
``func``, ``shift``, ``mbist`` or ``tap``.

.. list-table::
   :header-rows: 1
   :widths: 18 32 32 18

   * - View
     - Name in ``handoff``
     - Written to
     - Target
   * - GDS
     - ``neuquen_hje.gds``
     - ``final.gds``
     - ``gds-neuquen_hje``
   * - LEF
     - ``neuquen_hje.lef``
     - ``views/neuquen_hje.lef``
     - ``handoff-neuquen_hje``
   * - Liberty
     - ``neuquen_hje_CORNER.lib``
     - ``views/neuquen_hje_CORNER.lib``
     - ``handoff-neuquen_hje``
   * - Netlist
     - ``neuquen_hje.v``
     - ``views/neuquen_hje.v``
     - ``views-neuquen_hje``
   * - SPEF
     - ``neuquen_hje_CORNER.spef``
     - ``views/neuquen_hje_CORNER.spef``
     - ``views-neuquen_hje``
   * - SDC
     - ``neuquen_hje_MODE.sdc``
     - ``views/neuquen_hje_MODE.sdc``
     - ``handoff-neuquen_hje``
   * - Scan chain definition
     - ``neuquen_hje_scan_chains.txt``
     - ``views/neuquen_hje_scan_chains.txt``
     - ``views-neuquen_hje``
   * - TAP instruction map
     - ``neuquen_hje_tap_map.txt``
     - ``views/neuquen_hje_tap_map.txt``
     - ``handoff-neuquen_hje``

The partition's views are listed in the table below, with paths in
``build/table_partition``. MODE is ``func``, ``shift`` or ``mbist``.

.. list-table::
   :header-rows: 1
   :widths: 18 32 32 18

   * - View
     - Name in ``handoff``
     - Written to
     - Target
   * - GDS
     - ``table_partition.gds``
     - ``final.gds``
     - ``gds-table_partition``
   * - LEF
     - ``table_partition.lef``
     - ``views/table_partition.lef``
     - ``views-table_partition``
   * - Liberty
     - ``table_partition_CORNER.lib``
     - ``views/table_partition_CORNER.lib``
     - ``views-table_partition``
   * - Netlist
     - ``table_partition.v``
     - ``views/final.v``
     - ``views-table_partition``
   * - SPEF
     - ``table_partition_CORNER.spef``
     - ``views/table_partition_CORNER.spef``
     - ``views-table_partition``
   * - SDC
     - ``table_partition_MODE.sdc``
     - ``views/table_partition_MODE.sdc``
     - ``handoff-table_partition``
   * - Scan chain definition
     - ``table_partition_scan_chains.txt``
     - ``views/table_partition_scan_chains.txt``
     - ``views-table_partition``

5.3 Read-back
-------------

``make handoff-readback`` reads the views of both levels back as their
users would. Its checks are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Views
     - Read by
     - Fails when
   * - Netlist, Liberty, SPEF and SDC
     - a timing session for each level and corner, which links the
       netlist to the cell and memory Liberty views of the corner (and
       the partition's at the top), reads the SPEF and times every mode
     - a cell has no Liberty view, a driver with a load has no
       parasitics, a constraint names an object that the netlist lacks,
       or a mode has no constrained path
   * - LEF
     - a session that reads the kit's technology LEF and the abstract
     - a port of the netlist has no pin or a pin no port, a pin has no
       shape, no supply pin is found, or the outline differs from the
       die area of the layout
   * - TAP instruction map
     - its generator
     - an item is not found in the RTL, or the codes and register
       lengths differ from the interface specification, section 8.1

The partition's LEF and Liberty views are also read by the top's own
layout. The top's floorplan log reports the partition abstract as read
(one library cell created), and the top's final timing logs read the
partition's Liberty view of each corner.

``make handoff-readback-fault`` runs these checks on broken copies of
the partition's views and passes only when each of them fails. The
copies are a SPEF cut after half of its nets, a netlist with a cell that
no library has, an SDC that names a missing pin, an abstract without the
``scan_en`` pin, and a specification with another SCAN_MODE code.

The read-back was run on the layouts of the release build of commit
e8f5dca, and every check passed. The worst slacks in functional mode
are given in the table below. The other modes had no less slack. These
figures come from the hand-off views, with the partition timed as its
Liberty model, and are not sign-off figures.

.. list-table::
   :header-rows: 1
   :widths: 25 15 30 30

   * - Level
     - Corner
     - Setup slack (ps)
     - Hold slack (ps)
   * - top
     - SS
     - 38.5
     - 29.0
   * - top
     - TT
     - 166.1
     - 17.9
   * - top
     - FF
     - 205.5
     - 11.9
   * - partition
     - SS
     - 43.9
     - 16.2
   * - partition
     - TT
     - 78.9
     - 10.8
   * - partition
     - FF
     - 98.0
     - 8.7

At the top 224 drivers had no parasitics, and one in the partition.
Each of them drives no load (unused adder outputs and repair buffers),
so the check passes them. The top's abstract has 625 signal pins and
the partition's 797, each equal to the ports of its netlist.

The GDS of each level is not read back. It is read only by the sign-off
DRC and LVS.

5.4 Clock crossings
-------------------

``clk`` and ``tck`` are asynchronous. Inside the block every crossing
between two registers enters a two-flop synchronizer, and the block's
constraints bound each crossing path by one core period (909 ps) up to
the first synchronizer stage, without clock latency and with no hold
relation. These bounds are closed at the block's sign-off. They run
between registers inside the block, and a Liberty view holds only arcs
between the block's pins, so the view cannot carry them. The timing model writer carries neither the
bounds nor the asynchronous relation of the two clocks into the view
either: the TT view written with the bound from ``rst_n`` cut to
300 ps, or with ``clk`` and ``tck`` in asynchronous clock groups, is the
same as the view of the hand-off. Because the bounds leave clock
latency out, the chip's clock trees cannot move them, and the chip has
nothing to constrain for the crossings inside the block.

The pins whose arcs in the view come from a crossing or from an
asynchronous reset are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Pin
     - Arcs in the view
     - Path inside the block
   * - ``rst_n``
     - setup to rising ``clk``, setup to rising ``tck``, no hold
     - the reset synchronizer's first stage on ``clk``, and the recovery
       of the TAP's records of the test modes on ``tck``, which
       ``rst_n`` clears only while ``trst_n`` is low
   * - ``trst_n``
     - setup to rising and falling ``tck``, no hold
     - the recovery of the TAP flops
   * - ``scan_out``
     - output from falling ``clk`` and from falling ``tck``
     - the lockup latches on ``clk``, and the TAP's SCAN_MODE record
       through the test mode gate on ``tck``, which is static while scan
       is in use

The chip must constrain two things:

- The chip clocks that drive ``clk`` and ``tck`` must be in
  asynchronous clock groups (``set_clock_groups -asynchronous``).
  Otherwise the chip's timing relates the ``tck`` arcs of ``rst_n`` and
  ``scan_out`` to ``clk`` logic at whatever edge alignment the two
  periods give. With the clocks related and the test mode free, as in
  the session that writes the view, the path from the SCAN_MODE record
  to ``scan_out[0]`` misses its budget by 659 ps at TT, although the
  record never changes while scan is in use.
- ``rst_n`` and ``trst_n`` are asynchronous at the pins. Where the chip
  drives one of them from a register of the same clock, the view's setup
  arc of that clock is timed as it stands. Where its source has no clock
  the pin is a false path at the chip, and only the requirements of
  section 2 apply.

6 Test access
=============

The TAP instructions and their codes are given in the interface
specification, section 8.1. Scan needs SCAN_MODE loaded before
``scan_en`` is raised. The 32 chains then shift from ``scan_in[i]`` to
``scan_out[i]`` on ``clk`` at 10 ns, in the order of the scan chain
definition file. Each chain holds about 1,060 flops (1,061 or 1,062 in
the routed layout of commit e8f5dca), and a chain inverts when its
length is odd; the file gives each chain's length and inversion.

MBIST needs ``clk`` at speed. On MBIST_RUN the block holds
``s_axis_tready`` low and waits until its queues and output buffer are
empty and it has been quiet for 15 cycles, so the writer must keep
taking ``m_axis`` beats until the run starts. An open probe run and a
partly received item are not waited for, so MBIST_RUN can be loaded
inside a packet, and the core reset that ends the test drops the rest
of that packet. The run takes about 2,600 ``clk`` cycles, and its data
register is polled until the done bit is set.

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
this budget.

The static drop was computed by the sign-off command's IR check of each
level, with the power of the final netlist and its parasitics on the
bench's workload (``+test=workload``, 9,347 ns at the signed period).
The project's own check then adds the partition's worst drop to the
top's, rail by rail, and scales the sum by 1.25. The release build of
commit e8f5dca gave the figures in the table below. They are estimates, because the SRAM models are
typical only and the macro power is the figure of the design
specification, section 10.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Power on the workload
     - VDD drop
     - VSS drop
     - Share
   * - partition
     - 36.0 mW
     - 0.19%
     - 0.26%
     - 0.5%
   * - top
     - 188.6 mW
     - 1.31%
     - 1.58%
     - 1.9%
   * - both levels added, at 1.25 times
     -
     - 1.88%
     - 2.30%
     - 3.0%

The map below gives the top's drop on VDD and VSS with the bump array
over it (``make picture-ir-neuquen_hje`` on the same run).

.. image:: images/neuquen_hje_ir.png
   :width: 90%

Standard-cell power with the input stalled was compared with full load
on the routed netlists of both levels, linked flat with their
parasitics and timed at TT, with the activity of a zero-delay
simulation of ``tests/idle_power_tb.sv`` on the same netlists. The bench loads a table
of 1,024 keys and sends 4,096 probe keys. The full-load window is the
300 cycles after the first 200 pairs (4.000 pairs a cycle), and the
idle window the 300 cycles that start once the input has been empty and
the output quiet for 100 cycles, and 100 cycles more have passed. The
results are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Window
     - Standard cells
     - Macros
   * - full load
     - 71.730 mW
     - 67.639 mW
   * - idle
     - 0.873 mW
     - 2.578 mW

Idle standard-cell power is 1.2% of full load, against 15%.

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
