.. ======================================================================
.. specification.rst : design specification of Neuquen-HJE
.. ======================================================================

==================================
Neuquen-HJE design specification
==================================

1 Design
========

Neuquen-HJE is a hash-join probe engine in ASAP7 that runs at 1.1 GHz
(0.909 ns). It contains about 113,000 placed cells and 20 SRAM macros.
The top module ``neuquen_hje`` holds the stream ports, the decode and
dispatch front, the match emitter with its output buffer and the test
logic. The build table is held in four hardened instances of the module
``table_partition`` (``u_partition_0`` to ``u_partition_3``), one quarter
of the table in each. Function, formats and port behaviour are given in
the Neuquen-HJE interface specification. Every figure below assumes
``WAYS = 4``, which is set in the shared package ``hje_pkg``.

Keys flow from the south edge to the north edge. An input beat is
registered at the south pins and its items are decoded. In the probe
phase equal consecutive keys are grouped into runs. Every insert, single
probe or run becomes one request, which is hashed and broadcast to the
partitions. The partition that owns the key's hash reads the four ways of
the set, compares the keys in the read cycle and returns one result. The
match emitter turns results into (probe row, build row) pairs, up to four
a cycle, and the output buffer presents them at the north pins.

2 Units and pipeline
====================

2.1 Top
-------

The units of the top are listed in the table below. The stage count is
the number of register stages a request passes in the unit.

.. list-table::
   :header-rows: 1
   :widths: 22 16 8 54

   * - Unit
     - Clock
     - Stages
     - Function
   * - Input port
     - root
     - 1
     - ``s_axis`` register
   * - Key decoder
     - decode branch
     - 2
     - 512-bit window, up to 8 items a cycle, stops at item_count
   * - Run collapser
     - decode branch
     - 1
     - groups equal probe keys into runs, opens run probes
   * - Run context writer
     - decode branch
     -
     - tag free lists, context words in two ``fakeregfile_128x64``
   * - Hash and dispatch
     - decode branch
     - 2
     - partition and set from the hash, request credits, broadcast bus
   * - Match emitter
     - emission branch
     - 1 + 3
     - input register, then 16 candidates to 4 output slots with
       rotating priority and run expansion
   * - Output buffer
     - emission branch
     - 1
     - two ``fakeram7_64x256`` in ping-pong, bypassed when empty and
       ``m_axis_tready`` is high
   * - Configuration and status
     - root
     -
     - configuration fields, front status flags
   * - Reset synchronizer
     - root
     - 2
     - two flops on ``rst_n``
   * - MBIST controller
     - root
     -
     - input hold, drain, memory select, engines of the top macros
   * - TAP
     - ``tck``
     -
     - instruction and data registers

The run context writer sits beside the collapser and adds no stage to
the request path. The input port, configuration registers, decoder, collapser, context
writer and dispatch form the module ``hje_front``, and the emitter and
output buffer form the module ``hje_emission``.

2.2 Partition
-------------

Each partition contains the units below.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Unit
     - Stages
     - Function
   * - Input register
     - 1
     - every request and credit input registered at the pins
   * - Request queue
     - 2
     - 32 entries of 74 bits, up to 8 in a cycle in lane order (lane 0
       first), one issued a cycle
   * - Bank read
     - 1
     - four ``fakeram_256x64`` read in parallel, way compare in the read
       cycle
   * - Result queue
     - 1
     - eight entries, results sent under credit from registered outputs
   * - MBIST engine
     -
     - March C- on the four banks in parallel
   * - Clock gate
     -
     - one ``hje_clock_gate`` at the clock pin

Valid bits are held in flops (256 sets of 4 ways), so an insert finds
its way without a bank read.

3 Memories
==========

The 20 macros are listed in the table below. Instance names are exact,
because the memory models find a macro by its path.

.. list-table::
   :header-rows: 1
   :widths: 16 20 7 11 28 18

   * - Memory
     - Macro
     - Count
     - Words x bits
     - Instances
     - Clock
   * - Table bank
     - ``fakeram_256x64``
     - 16
     - 256 x 64
     - ``u_partition_p.u_bank_w.u_ram``
     - partition
   * - Run context
     - ``fakeregfile_128x64``
     - 2
     - 128 x 64
     - ``u_context_0.u_ram``, ``u_context_1.u_ram``
     - write decode, read emission
   * - Output buffer
     - ``fakeram7_64x256``
     - 2
     - 64 x 256
     - ``u_outbuf_0.u_ram``, ``u_outbuf_1.u_ram``
     - emission

A table bank entry holds ``{build_row[63:32], key[31:0]}``, and bank w
of a partition holds way w of every set.

A run tag has 8 bits. Bit 0 selects context memory 0 or 1 and bits 7:1
the word. Each memory has its own free list of 128 tags, and tags are
allocated alternating between the memories. The context word of a tag is
laid out as follows.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - start
     - row number of the run's first row
   * - 62:32
     - length
     - rows counted so far
   * - 63
     - closed
     - 1 once the run has closed

The output buffer holds the ``tdata`` of buffered beats in its two
single-port banks. The ``tkeep``, ``tlast`` and ``tuser`` of each
buffered beat are held in flops beside them.

Every memory wrapper carries the MBIST multiplexers. When
``bist_select`` is high the MBIST side drives the macro, and
``bist_rdata`` returns the macro's read data.

4 Clocks, resets and modes
==========================

4.1 Clocks
----------

The block has two clocks, listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 10 22 18 50

   * - Clock
     - Period
     - Uncertainty
     - Notes
   * - ``clk``
     - 0.909 ns, 10 ns in shift
     - 27 ps setup, 8 ps hold
     - core clock, with six gated branches
   * - ``tck``
     - 40 ns
     - 27 ps setup, 8 ps hold
     - TAP clock, asynchronous to ``clk``, top only

The clock branches of ``clk`` are listed below.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Branch
     - Contents
   * - root
     - input port, configuration and status, reset synchronizer, gate
       enable logic, MBIST controller
   * - decode branch
     - decoder, collapser, context writer, hash and dispatch, context
       memory writes
   * - emission branch
     - match emitter, output buffer, context memory reads
   * - partition p (x4)
     - all of ``u_partition_p`` behind its gate

Requests from the TAP to the core are synchronized to ``clk`` by
``hje_sync_bit`` synchronizers.

4.2 Resets
----------

The ``rst_n`` pin passes through ``hje_reset_sync``, two flops on the
root clock, which synchronize both edges. Every core flop resets
synchronously from the synchronized copy or has no reset, because the
kit's scan flops have no asynchronous reset. Data registers qualified by
a valid bit have no reset. The partitions receive the synchronized reset
on their ``rst_n`` pin. The TAP asks for a core reset through the same
synchronizer when SCAN_MODE or MBIST_RUN is left. The TAP flops are reset
by ``trst_n`` directly. The resulting port behaviour is given in the
interface specification, section 7.

4.3 Modes
---------

Timing is checked in the modes below.

.. list-table::
   :header-rows: 1
   :widths: 10 18 14 10 48

   * - Mode
     - Levels
     - ``clk``
     - ``tck``
     - Condition
   * - func
     - top, partition
     - 0.909 ns
     - 40 ns
     - normal operation, test mode and ``scan_en`` off
   * - shift
     - top, partition
     - 10 ns
     - 40 ns
     - SCAN_MODE held by case analysis, ``scan_en`` high
   * - mbist
     - top, partition
     - 0.909 ns
     - 40 ns
     - MBIST_RUN, memories under BIST control
   * - tap
     - top
     - 0.909 ns
     - 40 ns
     - TAP access with the core running, no instruction held

The partition has no ``tck``, so only ``clk`` applies there. The TAP
flops are in every top netlist, so ``tck`` is defined in all four top
modes.

5 Clock gating
==============

Six clock gates, each an ``hje_clock_gate`` with an
``ICGx2_ASAP7_75t_L`` inside, stop the branches that have no work. They
are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 18 22 28 32

   * - Gate
     - Branch
     - Sender's wake
     - Own work, and credits or tags owed
   * - decode
     - decoder to dispatch
     - input register holds a beat (front ``wake``)
     - a valid stage, request credits or run tags not yet back (front
       ``busy``)
   * - emission
     - emitter, output buffer
     - OR of the four ``rsp_wake``
     - a result held, an expansion in progress, a non-empty buffer, an
       ``m_axis`` beat not yet taken, result credits not yet returned
   * - partition p (x4)
     - all of ``u_partition_p``
     - ``req_wake`` of partition p
     - a valid stage, a non-empty request or result queue, result
       credits not yet back

The enable of every gate is the OR of four terms:

- the sender's registered wake, raised one cycle before any transfer
  into the branch and held while transfers go on,
- the branch's own work,
- credits or tags that the branch is still owed,
- reset (``rst_n`` low) or MBIST activity (``mbist_select``).

A branch therefore never stops with work, credits or a reset pending,
and no transfer enters a branch whose gate is closed. The enable logic
runs on the free-running clock at both levels. The ``test_enable`` of
every gate is the qualified scan enable (``scan_en`` and SCAN_MODE), so
every branch shifts in scan.

With the input stalled, standard-cell power must be at most 15% of its
value at full load. Measured figures are in the README.

6 Ports
=======

The ports are grouped by interface in the table below. Formats and
protocols are given in the interface specification, sections 2 to 4,
and the outside delays in section 9. The inside share is what remains
of the period after the outside delay and 27 ps of uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 16 34 8 10 32

   * - Interface
     - Ports
     - Clock
     - Edge
     - Inside share
   * - Input stream
     - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tready``,
       ``s_axis_tlast``, ``s_axis_tuser``
     - ``clk``
     - south
     - 517 ps
   * - Output stream
     - ``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tvalid``,
       ``m_axis_tready``, ``m_axis_tlast``, ``m_axis_tuser``
     - ``clk``
     - north
     - 427 ps
   * - Clock and reset
     - ``clk``, ``rst_n``
     -
     - south
     - ``rst_n`` is asynchronous
   * - TAP
     - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - ``tck``
     - west
     - 19.97 ns
   * - Scan
     - ``scan_en``, ``scan_in[31:0]``, ``scan_out[31:0]``
     - ``clk``
     - west
     - 427 ps at speed, 4.97 ns in shift

The input register and the output buffer sit at the spine's south and
north ends, next to their pins.

7 Partition interface
=====================

7.1 Ports
---------

The ports of ``table_partition`` are fixed and are listed below. Lane l
of the request bus occupies bits ``[2l+1:2l]`` of ``req_op``,
``[8l+7:8l]`` of ``req_set`` and ``[32l+31:32l]`` of ``req_key`` and
``req_payload``. The encodings ``OP_*``, ``RSP_*`` and ``MARK_*`` are
those of ``hje_pkg``.

.. list-table::
   :header-rows: 1
   :widths: 22 6 72

   * - Port
     - Dir
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - clock, synchronous active-low reset (synchronized at the top)
   * - ``req_valid[7:0]``
     - in
     - lane l carries a request for this partition
   * - ``req_op[15:0]``
     - in
     - OP_INSERT, OP_PROBE, OP_RUN or OP_MARKER, 2 bits a lane
   * - ``req_key[255:0]``
     - in
     - key, 32 bits a lane
   * - ``req_set[63:0]``
     - in
     - set, hash bits [9:2], 8 bits a lane
   * - ``req_payload[255:0]``
     - in
     - build row (insert), probe row (probe), ``{24'b0, tag}`` (run),
       marker bits (marker), 32 bits a lane
   * - ``req_wake``
     - in
     - registered in dispatch, high from one cycle before the first
       ``req_valid`` of a burst until the last one
   * - ``req_credit``
     - out
     - one pulse for every request that leaves the request queue
   * - ``rsp_valid``
     - out
     - one result, sent only while the partition holds a result credit
   * - ``rsp_kind[1:0]``
     - out
     - RSP_PROBE (single probe with at least one hit), RSP_RUN (run
       probe, hit or miss), RSP_MARKER
   * - ``rsp_hit[3:0]``
     - out
     - hit mask, one bit per way
   * - ``rsp_payload[31:0]``
     - out
     - probe row (probe), ``{24'b0, tag}`` (run), marker payload with
       MARK_OVERFLOW ORed with the partition's sticky overflow flag
       (marker)
   * - ``rsp_row[127:0]``
     - out
     - build row of way w in bits ``[32w+31:32w]``
   * - ``rsp_wake``
     - out
     - registered, high from one cycle before ``rsp_valid`` until the
       last result is sent
   * - ``rsp_credit``
     - in
     - one pulse for every result the emitter takes
   * - ``mbist_select``
     - in
     - level, the banks are under MBIST control
   * - ``mbist_start``
     - in
     - one-cycle pulse while ``mbist_select`` is high, starts March C-
       on the four banks
   * - ``mbist_done``
     - out
     - level, set when the run ends, cleared when ``mbist_select`` falls
       or by reset
   * - ``mbist_fail[3:0]``
     - out
     - sticky fail flag per bank, cleared at ``mbist_start`` and by reset
   * - ``scan_en``, ``scan_in[7:0]``
     - in
     - unused in RTL, stitched in layout
   * - ``scan_out[7:0]``
     - out
     - tied to 0 in RTL, stitched in layout

Every partition boundary signal is registered on both sides. The
partition starts with RSP_CREDITS (6) result credits, and dispatch
starts with REQ_CREDITS (32) request credits for each partition, one for
every request queue entry.

7.2 Partition behaviour
-----------------------

Up to eight requests a cycle enter the request queue in lane order. One
request is issued a cycle when the result queue will have room for its
result. Requests and results of one partition stay in order.

- An insert takes the lowest invalid way of its set and writes
  ``{row, key}`` there. If all ways are valid it is dropped and the
  partition's sticky overflow flag is set.
- A probe or run reads the four banks at its set, and
  ``hit[w] = valid[set][w] && bank_key[w] == key``. A single probe that
  misses gives no result. A run probe always gives one, so that its tag
  is freed.
- A marker gives one RSP_MARKER result. With MARK_CLEAR set it clears
  all valid bits and the overflow flag, in order with the requests
  around it.

7.3 Top-level contract
----------------------

Dispatch broadcasts one request bus to the four partitions, with a
separate ``req_valid[7:0]`` and ``req_wake`` for each. It sends k
requests to partition p in a cycle only while it holds at least k
credits for p. A marker goes on one lane with that lane's valid bit set
for all four partitions. MARK_END closes every data packet, and its
payload also carries MARK_OVERFLOW (the front's build overflow flag) and
MARK_FORMAT (the format error flag) as they stood when the packet's last
item was processed. A configuration beat with clear sends MARK_CLEAR.

The collapser opens a run probe, and allocates a tag, for the last item
of each group it processes unless that item is the packet's last, and
for every run of two or more rows inside a group. A run of exactly one
row that closes within its group is sent as a single probe (OP_PROBE,
payload probe row, no tag). Only one run is open at a time. While it is
open, the collapser writes bits 63:32 of its context word whenever the
row count grows, and it writes the closed bit with the final length when
the run closes. The close write is made as soon as the next different
item or the packet end is seen, even while the collapser's output is
stalled, because the emitter may be waiting on it. Each context memory
takes one write a cycle, with the mask selecting the half, so at most
two context writes are made a cycle and a group that needs more is split
over cycles.

The emitter takes at most one result from each partition a cycle and
returns one ``rsp_credit`` pulse for each. A run result reads its tag's
context word, one read per memory a cycle. When two run results need the
same memory, one is granted and the other held. Rows from start to
start + length - 1 are expanded for every hit way. While the word is not
closed only the rows counted so far are expanded, and the word is read
again once they are done. When the expansion is complete, or the run
missed and its word is closed, the tag is freed on ``tag_free_valid[m]``
with ``tag_free_word[m]``, at most one per memory a cycle. A single
probe gives one pair for each hit way. Up to four pairs a cycle fill
output slots from 0 upwards out of the 16 candidates, with rotating
priority between partitions.

A partition whose head result is a marker waits until all four heads are
that marker, and the four are then taken together. MARK_END closes the
output packet with ``m_axis_tlast`` on the beat with the last pairs, or
on a beat with tkeep 0. On that beat ``m_axis_tuser[1]`` is the OR of
the four MARK_FORMAT bits and ``m_axis_tuser[0]`` the OR of the four
MARK_OVERFLOW bits. MARK_CLEAR gives no output.

8 Test
======

8.1 TAP
-------

The TAP follows IEEE 1149.1 and runs on ``tck``. Its instructions are
listed below, and their codes and data register widths are given in the
interface specification, section 8.1.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Instruction
     - Effect
   * - IDCODE
     - selects the 32-bit identification register, the default after
       ``trst_n``
   * - SCAN_MODE
     - turns test mode on, which passes ``scan_en`` to the scan flops
       and to the ``test_enable`` of every clock gate
   * - MBIST_RUN
     - runs MBIST on all 20 memories, and the data register captures
       ``{fail[19:0], done}``
   * - BYPASS
     - selects the one-bit bypass register

Leaving SCAN_MODE or MBIST_RUN, by a new instruction or by ``trst_n``,
resets the core through the reset synchronizer.

8.2 Scan
--------

The block has 32 scan chains, which shift on ``clk`` at 10 ns. Each chain
is a top segment joined to a partition segment, and each partition has
eight segments, so chain ``8p+j`` runs through segment j of partition p.
The top's flops are cut into 32 segments of equal length. A DLLx1 lockup
latch is placed at every change of clock branch along a chain. The TAP
flops on ``tck``, the ``test_active`` flop and the lockup latches are
outside the chains. The chains are stitched in layout, and the chain
definition file is a hand-off item.

8.3 Memory BIST
---------------

Each partition has its own engine (``hje_mbist_engine`` with four
memories) for its banks. The top has one engine for the two context
memories and one for the two output buffer banks. Every engine runs
March C- with all-zero and all-one data:
up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0). Reads
are compared one cycle later.

On MBIST_RUN the controller holds the input (``s_axis_tready`` low) and
waits until the core has drained, with empty queues and buffer and every
run tag free. It then raises ``mbist_select``, which also opens every
clock gate, and pulses ``mbist_start``. All engines run in parallel, so
the run length is set by the 256-word banks at 10 operations a word,
2,560 cycles or about 58 ``tck`` periods. The fail flags map to the
memories as given in the interface specification, section 8.3.

The memory models take the plusarg ``+ram_fault=TOKEN``, where TOKEN is
an instance path such as ``u_partition_2.u_bank_1`` or ``u_outbuf_1``.
The model whose own path contains the parts of TOKEN, in order, compared in
letters and digits only and ignoring case, reads bit 7 of word 3 as 1.

9 Floorplan
===========

The floorplan is a central spine with the partitions on either side.
Partitions 0 and 2 are placed in the west column and partitions 1 and 3
in the east column, mirrored about the vertical axis (MY) so that the
pins of every partition face the spine. The top logic fills the spine
and the channels. The run context memories sit at mid height, the
emitter and output buffer at the north end and the input port at the
south end. The input pins are on the south edge, the output pins on the
north edge and the test pins on the west edge.

The main dimensions are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Item
     - Size
     - Note
   * - Partition
     - 118 x 106 um
     - 52% utilisation, section 11.4
   * - Channel
     - 10 um
     - between partitions and spine, and between the rows, never over
       12 um
   * - Spine
     - 40 x 222 um
     - holds both output buffer banks (33.25 um wide)
   * - Die
     - 296 x 222 um
     - 4:3

The die width is two partitions, two channels and the spine
(2 x 118 + 2 x 10 + 40 = 296 um), and its height is two partitions and
one channel (2 x 106 + 10 = 222 um).

The routing layers are assigned as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Level
     - Layers
   * - Partition
     - M1 to M6, signals and its own grid
   * - Top
     - M1 to M7 for signals, over the partitions on M7
   * - Top grid
     - M8 and M9, power only

10 Power grid
=============

The supply comes from a bump array at 50 um pitch above the block, with
VDD and VSS bumps in a checkerboard. Each rail thus has one bump per
5,000 um2, about 13 bumps a rail over the die. M8 and M9 carry only
power, so their straps are wide, and each bump feeds several grid points
under its 20 um pad. Narrow straps at this bump density would exceed
the top's share below. A static IR run on the floorplanned grid with the
real bump points settles the grid.

The IR drop budget is 3% at 1.25 times peak power, which is 2.4% at
peak. It is divided as shown below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Level
     - IR drop at peak power
   * - Partition
     - 0.5%
   * - Top
     - 1.9%
   * - Total
     - 2.4%

The power analysis takes the macro powers below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Macro
     - Power
     - Count
   * - ``fakeram_256x64``
     - 3.0 mW
     - 16
   * - ``fakeregfile_128x64``
     - 2.5 mW
     - 2
   * - ``fakeram7_64x256``
     - 4.0 mW
     - 2

11 Budgets
==========

11.1 Bank read cycle
--------------------

The bank read cycle is the partition's critical stage. The bank's
clock-to-output of 218 ps is taken with a 10% derate. The budget is
derived below.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Item
     - ps
   * - Period
     - 909
   * - Uncertainty
     - -27
   * - Available
     - 882
   * - Bank clock to output, 218 ps with 10% derate
     - 240
   * - Wire
     - 30
   * - Key compare
     - 150
   * - Hit mask and queue enable
     - 100
   * - Setup, skew and derate
     - 110
   * - Margin
     - 252

11.2 Latency
------------

The first match of a probe without contention is counted in the table
below, from the ``s_axis`` transfer of the beat to the ``m_axis`` beat
that carries its pair.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Stage
     - Cycles
   * - Input port
     - 1
   * - Key decoder
     - 2
   * - Run collapser
     - 1
   * - Hash
     - 1
   * - Dispatch
     - 1
   * - Partition input
     - 1
   * - Request queue
     - 2
   * - Bank read
     - 1
   * - Result queue
     - 1
   * - Emitter input
     - 1
   * - Emitter
     - 3
   * - Output
     - 1
   * - Total
     - 16

The limit is 22 cycles. A run's lookup is sent when the run opens, so
the collapser holds no key back and an input pause adds no latency.

11.3 Throughput
---------------

A beat of 32-bit keys carries eight keys, and with evenly hashed keys
each partition receives two of them. A partition issues one lookup a
cycle, so the input runs at one beat every two cycles, and four lookups
and four pairs leave the block each cycle. On evenly hashed keys without
runs the bench must measure at least 3.96 lookups and 3.96 pairs a
cycle.

11.4 Cells and area
-------------------

A placed cell takes about 0.15 um2. The partition's area is derived
below.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Item
     - um2
   * - 24,000 cells
     - 3,600
   * - Four banks of 16.72 x 42.0 um
     - 2,809
   * - Tap cells
     - 56
   * - Total
     - 6,465
   * - Outline 118 x 106 um
     - 12,508
   * - Utilisation
     - 52%

The hold buffers that placement adds at the bank inputs, about 1,500,
come on top of this, and the outline is checked with them in place.

The top holds 17,000 cells (2,550 um2), two context memories of
8.36 x 33.6 um and two output buffer banks of 33.25 x 46.8 um, 6,224 um2
in all. The die leaves 15,680 um2 outside the partitions, so the top is
filled to about 40%. The block holds 4 x 24,000 + 17,000 = 113,000
cells.

WAYS sets the macro count at 4 x WAYS + 4. It is chosen at trial
synthesis within 2 to 6, and only WAYS = 4 gives the 20 macros of this
plan. The sign-off cell ceilings are twice the estimates (48,000 for the
partition and 34,000 for the top) to cover synthesis settings. Measured
figures are in the README.
