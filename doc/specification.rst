.. ======================================================================
.. specification.rst : design specification of Neuquen-HJE
.. ======================================================================

==================================
Neuquen-HJE design specification
==================================

1 Design
========

Neuquen-HJE is a hash-join probe engine in ASAP7 that runs at 1.1 GHz
(0.909 ns). The plan counts about 113,000 placed cells and 20 SRAM
macros. The top module ``neuquen_hje`` holds the stream ports, the
decode and dispatch front, the match emitter with its output buffer and
the test logic. The build table is held in four hardened instances of
the module ``table_partition`` (``u_partition_0`` to ``u_partition_3``),
one quarter of the table in each. Function, formats and port behaviour
are given in the Neuquen-HJE interface specification. Every figure
below assumes ``WAYS = 4``, which is set in the shared package
``hje_pkg``.

Keys flow from the south edge to the north edge. An input beat is
registered at the south pins and its items are cut out by the key
decoder. In the probe phase equal consecutive keys are grouped into
runs. Every insert, single probe or run becomes one request, which is
hashed and broadcast to the partitions. The partition that owns the
key's hash reads the four ways of the set, compares the keys in the read
cycle and returns one result. The match emitter turns results into
(probe row, build row) pairs, up to four a cycle, and the output buffer
presents them at the north pins.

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
     - ``s_axis`` register, ``s_axis_tready`` from a flop
   * - Key decoder
     - decode branch
     - 2
     - 512-bit window of one held beat and the input register, items cut
       by shifts of 4, 2 and 1 item, stops at item_count
   * - Run collapser
     - decode branch
     - 1
     - groups equal probe keys into runs, opens run probes, places
       inserts, forms row offsets and the partition of each key
   * - Run context writer
     - decode branch
     -
     - tag free lists, context words in two ``fakeregfile_128x64``
   * - Hash and dispatch
     - decode branch
     - 1
     - set from the hash, row numbers, request credits, broadcast bus
   * - Match emitter
     - emission branch
     - 4
     - receive entries, context reads, run expansion, 16 candidates to
       4 output slots with rotating priority
   * - Output buffer
     - emission branch
     - 1
     - two ``fakeram7_64x256``, output register and spare, bypassed when
       empty
   * - Configuration and status
     - root
     -
     - configuration fields, front status flags
   * - Gate enables
     - root
     -
     - registered work terms of the two branch gates
   * - Reset synchronizer
     - root
     - 3
     - two request hold flops, two synchronizer flops and one
       distribution register on ``rst_n``
   * - MBIST controller
     - root
     -
     - input hold, drain, memory select, engines of the top macros
   * - TAP
     - ``tck``
     -
     - instruction and data registers

The input port, configuration registers, decoder, collapser, context
writer and dispatch form the module ``hje_front``, and the emitter and
output buffer form the module ``hje_emission``.

The decoder holds one beat and uses the input register as the upper
half of its 512-bit window, so a beat is decoded without a copy when
nothing is held. It cuts at most 256 bits a cycle, so bit-packed keys
come out 8 a cycle at any width. A run-length bundle holds 5 to 8
pairs, and the collapser takes a run-length bundle every second cycle,
so run-length pairs enter at half the rate of their bundles, 2.5 a
cycle for 48-bit pairs and 4 for pairs of 32 bits or fewer. Stage 1
aligns the window to the first item and makes the shifts by 0 and 4
items, and stage 2 the shifts by 2 and 1 item. Stage 2 also registers
two tests of each run-length pair, more than two rows (it takes two
lane pairs) and more than four (it overflows its set), so that the
collapser's lane-pair counts start from a flop and not from a 16-bit
compare. A spare register behind stage 2
takes a bundle while the collapser holds the previous one, so stage 1
moves on by a flop alone.
A configuration beat passes the decoder as eight 32-bit keys, with its
flags in lane 0 and base_row in lane 1.

The collapser computes the row offsets of a bit-packed bundle from the
count of present lanes below each lane. A run-length bundle waits one
cycle for its row sums, which are formed within each half of the bundle
in the first cycle and joined in the second, because a sum of eight
16-bit lengths does not fit one cycle. In the build phase bit-packed
keys are inserted from their own lanes. A run-length pair takes one
lane pair for one or two rows and two lane pairs for three or four
rows, at most four lane pairs a cycle, so the rows of one pair stay
together and in input order. The collapser also takes hash bits 1:0 as
each key's partition. Dispatch takes the set (hash bits 9:2) and adds
each lane's 19-bit offset to the bundle's base row by a carry-select
adder.

The run context writer sits beside the collapser and adds no stage to
the request path. Its writes are decided with the collapser's step and
pass two registers on their way to the memory, far ahead of any result
of the run.

2.2 Partition
-------------

Each partition contains the units below.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Unit
     - Stages
     - Function
   * - Request queue
     - 2
     - lane register at the pins, then 32 entries of 74 bits in eight
       banks of four rows, up to 8 requests a cycle in lane order (lane
       0 first)
   * - Issue register
     - 1
     - one request a cycle, issued when the result queue will have room,
       drives the bank address and writes inserts
   * - Bank read
     - 1
     - four ``fakeram_256x64`` read in parallel, way compare in the read
       cycle
   * - Result queue
     - 3
     - eight entries, written at once and counted one cycle later, then
       a response register, results sent under credit
   * - MBIST engine
     -
     - March C- on the four banks in parallel
   * - Clock gate
     -
     - one ``hje_clock_gate`` at the clock pin

Valid bits are held in flops (256 sets of 4 ways), so an insert finds
its way without a bank read. An insert writes its bank in the cycle it
issues, so a lookup of the same set issued in the next cycle already
reads the new entry. A result is written to the queue in the cycle its
compare ends, and its commit (a hit, or a run or marker) is counted one
cycle later, which keeps the compare off the pointers.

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
the word. Each memory has its own free list of 128 tags, which keeps
the next two free words in a two-word queue refilled from a bitmap, and
tags are allocated alternating between the memories. The context word
of a tag is laid out as follows.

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

The output buffer holds 128 words, even words in bank 0 and odd words
in bank 1. One word is kept free, so that an even write never meets the
unread odd word of the previous lap at their shared side register, and
127 words are usable. The pair count, ``tlast`` and ``tuser`` of each
buffered beat are held in flops beside the banks, and the output
register holds the keep mask.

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
     - decoder, collapser, tag free lists, context writes, hash and
       dispatch
   * - emission branch
     - match emitter, output buffer, context memory reads
   * - partition p (x4)
     - all of ``u_partition_p`` behind its gate

The memories' clock pins hang on the register tree of their branch,
each behind a buffer of its own beside the pin, because a memory clock
pin loads as much as fifty flops.

The MBIST request crosses from ``tck`` to ``clk`` through an
``hje_sync_bit`` synchronizer, and the core reset request through the
request hold and the synchronizer of ``hje_reset_sync`` (section 4.2).
The MBIST done and fail flags cross back through synchronizers on
``tck``. The test mode signal is not synchronized, because it is static
while scan is in use, and timing holds it by case analysis.

4.2 Resets
----------

The ``rst_n`` pin, gated with the TAP's held core reset request, passes
through ``hje_reset_sync``. Two flops on the root clock synchronize both
edges, and one more register distributes the reset to the core, so the
core enters and leaves reset three or four cycles after the pin. Every
core flop resets synchronously from the distributed copy or has no
reset, because the kit's scan flops have no asynchronous reset. Data
registers qualified by a valid bit have no reset. The partitions receive
the distributed reset on their ``rst_n`` pin, so it comes from a
register of the top like every other boundary input.

``s_axis_tready`` is a flop that drives the port alone. Its next state
takes the synchronizer's output and the next value of the MBIST hold,
which change one cycle ahead of the core's reset and the hold itself.
Ready therefore falls in the same cycle as the core enters reset or the
input is held, and no beat is accepted in reset or under MBIST_RUN. The
synchronizer's first stage feeds its second stage only.

The TAP flops are reset by ``trst_n`` directly. The TAP records
SCAN_MODE and MBIST_RUN separately, in one flop each on ``tck``
(``scan_mode_active`` and ``mbist_run_active``), which is set while its
instruction is current. The core reset request is high while a recorded
mode is no longer the instruction. A move from SCAN_MODE directly to
MBIST_RUN, or back, therefore resets the core, as do any other
instruction, Test-Logic-Reset through ``tms`` and ``trst_n``. The
request rises when the instruction changes, at a falling edge of
``tck`` (in Update-IR or Test-Logic-Reset) or asynchronously with
``trst_n``, and lasts until the next rising edge of ``tck``, where the
records follow the instruction. The records are cleared only while
``rst_n`` and ``trst_n`` are both low. ``trst_n`` alone leaves them
set, so that leaving a test mode by ``trst_n`` still requests a core
reset, and after power-up both pins low together clear them. The
resulting port behaviour is given in the interface specification,
sections 7 and 8.3.

The request can be far shorter than a ``clk`` period. A ``trst_n`` that
falls just before a rising edge of ``tck`` gives one of a few
picoseconds. Two flops on ``clk`` with an asynchronous set
(``u_reset_sync.request_hold`` and ``u_reset_sync.request_seen``)
therefore hold it ahead of the synchronizer. The request sets both at
once, and once it has ended they clear one a cycle, so the synchronizer
sees it for at least one whole cycle. Where the request ends close to
a ``clk`` edge, ``request_hold`` can go metastable at its release, but
``request_seen`` takes a 1 at that edge and passes the settled value to
the synchronizer one cycle later. The core enters reset within three
cycles of the request and leaves it about three cycles after the held
request clears. The two flops are outside the scan chains,
because the kit's scan flops have no asynchronous set and a shifted
value in them could clear or fake the request.

Checks in the RTL are armed by the first reset, because simulation from
a random or all-ones start holds arbitrary state until then. The flag
that arms them is read by the checks only and is dropped by synthesis.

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
     - normal operation, test mode, ``scan_en`` and MBIST select off
   * - shift
     - top, partition
     - 10 ns
     - 40 ns
     - SCAN_MODE and ``scan_en`` held high by case analysis
   * - mbist
     - top, partition
     - 0.909 ns
     - 40 ns
     - MBIST select held high, memories under BIST control
   * - tap
     - top
     - 0.909 ns
     - 40 ns
     - TAP access with the core running, no test instruction held

The partition has no ``tck``, so only ``clk`` applies there. The TAP
flops are in every top netlist, so ``tck`` is defined in all four top
modes. The test mode and MBIST select nets each pass a kept
``hje_static_buf``, whose output pin carries the case analysis.

5 Clock gating
==============

Six branch gates, each an ``hje_clock_gate`` with an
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
     - a valid stage, ``req_wake`` high, request credits or run tags not
       yet back (front ``busy``), through a root register
   * - emission
     - emitter, output buffer
     - OR of the four ``rsp_wake``
     - a result held, an expansion in progress, a tag release, a
       non-empty buffer, an ``m_axis`` beat not yet taken, through a
       root register
   * - partition p (x4)
     - all of ``u_partition_p``
     - ``req_wake`` of partition p
     - a non-empty request queue, a valid issue or lookup stage, a
       non-empty result queue, result credits not yet back

The enable of every gate is the OR of four terms:

- the sender's registered wake, raised one cycle before any transfer
  into the branch and held while transfers go on,
- the branch's own work,
- credits or tags that the branch is still owed,
- reset (``rst_n`` low) or MBIST activity (``mbist_select``).

A branch therefore never stops with work, credits or a reset pending,
and no transfer enters a branch whose gate is closed.

At the top the branch's own work reaches the gate through a register on
the root clock. The gate stands about 280 ps ahead of its branch's
registers in the clock tree, so a work term launched inside the branch
reached the enable too late. The registered term holds the gate open one
cycle longer at the end of a burst. It costs one cycle at the start of a
burst whose wake ends before the branch's first stage is valid, as
counted in section 11.2. Inside a partition the gate sits at the clock
pin, and its work terms come from the partition's own registers.

Synthesis also turns the enables of the top's wide holding registers
into leaf clock gates (``ICGx2_ASAP7_75t_L``), about 750 of them, behind
the branch gates and on the root. Layout ties their SE pins to the
qualified scan enable. The ``test_enable`` of every branch gate is the
qualified scan enable as well (``scan_en`` and SCAN_MODE), so every
branch shifts in scan.

The CLK pin of every clock gate, at both levels, must see a slew of at
most 60 ps at TT. This is the bar that the sign-off clocks check sets
for the registers' clock pins, and the kit's data for
``ICGx2_ASAP7_75t_L`` give no reason for another one. Its tables change
smoothly with the clock slew, as the table below shows for TT and LVT
with an enable slew of 20 ps and a load of 11.52 fF. The minimum high
pulse follows the slew and stays far inside the half period of
454.5 ps.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure of the gate
     - CLK slew 40 ps
     - CLK slew 80 ps
   * - ENA setup, rising ENA
     - 39.7 ps
     - 46.1 ps
   * - ENA hold, rising ENA
     - -20.6 ps
     - -24.3 ps
   * - CLK to GCLK, rising
     - 34.2 ps
     - 36.5 ps
   * - CLK to GCLK, falling
     - 33.9 ps
     - 39.5 ps
   * - Minimum high pulse
     - 40.3 ps
     - 80.6 ps

At the release 1.0.1 layout the worst of the top's 759 gates saw
43.6 ps and the partition's gate 29.1 ps, so the bar leaves the top
16.4 ps. The project's clock gate slew check measures every gate of a
level on the routed layout with its TT parasitics.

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
     - ``rst_n`` is asynchronous, bounded at one period to the
       synchronizer
   * - TAP
     - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - ``tck``
     - west
     - 19.97 ns, ``tdo`` counted from the falling edge
   * - Scan
     - ``scan_en``, ``scan_in[31:0]``, ``scan_out[31:0]``
     - ``clk``
     - west
     - 427 ps at speed, 4.97 ns in shift, ``scan_out`` counted from the
       falling edge

Every scan chain ends in a lockup latch, which passes its bit on the
falling edge of ``clk``, so the budget of ``scan_out`` counts from that
edge. The input register and the output buffer sit at the spine's south
and north ends, next to their pins.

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
     - clock, synchronous active-low reset (synchronized and
       distributed at the top)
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

Every request, result and credit signal is registered on both sides.
``req_wake``, ``rst_n`` and ``mbist_select`` also reach the partition's
gate enable directly, within the input budget of section 7.2. The
partition starts with RSP_CREDITS (6) result credits, and dispatch
starts with REQ_CREDITS (32) request credits for each partition, one for
every request queue entry.

7.2 Port budgets
----------------

Of the 882 ps that remain of each registered boundary path after
uncertainty, 450 ps go to the top (clock to output, spine wire and
repeaters) and 432 ps to the partition's own input or output stage. The
budgets count from the mean clock arrival at the partition's registers.
The table below lists them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Top's share
     - Earliest change
   * - request inputs, ``rsp_credit``, ``rst_n``, ``mbist_select``,
       ``mbist_start``
     - 450 ps
     - 20 ps after the clock
   * - result outputs except ``rsp_wake``, ``mbist_done``,
       ``mbist_fail``
     - 450 ps
     -
   * - ``req_credit``, ``rsp_wake``
     - 600 ps
     -
   * - ``scan_en``, ``scan_in``
     - half the period
     -
   * - ``scan_out``
     - 30% of the period
     -

Two outputs end in the top's logic rather than at a register. The
credit return passes the dispatch credit counters (about 240 ps at SS)
and the result wake the emission branch's clock gate, which is clocked
at the root, ahead of the partitions' registers. From the north
partitions both also cross about 180 um of spine, so the top takes
600 ps of them and the partition 282 ps. With 450 ps the top's side of
these paths measured up to 539 ps on the layout of the 118 x 115.83 um
outline.

A register of the top drives every input, and its clock to output is at
least 25 ps at FF, so inputs change no earlier than 20 ps after the
clock. Each partition chain ends in a lockup latch that launches on the
falling edge, and the top captures on the next rising one. Of that half
period the top takes 30% of the period and the latch and its port buffer
the rest.

7.3 Partition behaviour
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
- A marker gives one RSP_MARKER result, whose MARK_OVERFLOW bit takes
  the overflow flag as it stands at issue. With MARK_CLEAR set it clears
  all valid bits and the overflow flag, in order with the requests
  around it.

7.4 Top-level contract
----------------------

Dispatch broadcasts one request bus to the four partitions, with a
separate ``req_valid[7:0]`` and ``req_wake`` for each. A bundle of up to
eight lanes leaves whole, and only in a cycle in which dispatch holds
enough credits for every partition it reaches, so that a marker reaches
all four partitions in the same cycle as the requests beside it. A
marker goes on one lane with that lane's valid bit set for all four
partitions. MARK_END closes every data packet, and its payload also
carries MARK_OVERFLOW (the front's build overflow flag) and MARK_FORMAT
(the format error flag) as they stood when the packet's last item was
processed. A configuration beat with clear sends MARK_CLEAR. Markers
take the top lanes, after every request of their bundle.

The collapser opens a run probe, and allocates a tag, for the last item
of each bundle it processes unless that item is the packet's last, and
for every run of two or more rows inside a bundle. A run of exactly one
row that closes within its bundle is sent as a single probe (OP_PROBE,
payload probe row, no tag). Only one run is open at a time. While it is
open, the collapser writes bits 63:32 of its context word whenever the
row count grows, and it writes the closed bit with the final length when
the run closes. The close write is made as soon as the next different
item or the packet end is seen, even while the collapser's output is
stalled, because the emitter may be waiting on it. Each context memory
takes one write a cycle, with the mask selecting the half, so at most
two context writes are made a cycle. The open run holds the newest tag,
so the first new tag of a step lies in the other memory, and a second
new tag waits while the open run is written.

Each partition's results wait in RSP_CREDITS (6) receive entries of the
emitter. A result is written once, straight from the pins, and stays in
its entry until the emitter's active register loads it. The credit goes
back on ``rsp_credit`` at that load. A run result reads its tag's
context word before it is loaded, one read per memory a cycle, and the
word is used in the cycle it arrives or held for a second staged run.
When two run results need the same memory, one is granted and the other
held. Rows from start to start + length - 1 are expanded for every hit
way. A run expands one row a cycle, with a pair for each hit way, so a
run whose key has one build row gives one pair a cycle. While the word
is not closed only the rows counted so far are expanded, and once they
are done the emitter reads the word again until it has grown or
closed. When the expansion is complete, or the run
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

The output buffer takes a beat straight into its output register or
spare when it holds nothing, and writes it to the banks otherwise. Every
decision at the bank pins uses registered state only, so none waits for
``m_axis_tready``. A word read while both output registers may still be
full is dropped on arrival and read again.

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

The instruction is held decoded, one flop per code, and is updated on
the falling edge of ``tck``. Leaving SCAN_MODE or MBIST_RUN resets the
core through the reset synchronizer (section 4.2), whether another
instruction is loaded, the other test instruction included, or the TAP
is reset through ``tms`` or ``trst_n``.

The identification register captures the IDCODE of the interface
specification, section 8.1. Its version field is 1 in release 1.1 and 2
in release 1.2 (section 13).

8.2 Scan
--------

The block has 32 scan chains, which shift on ``clk`` at 10 ns. Chain
``8p+j`` runs from ``scan_in[8p+j]`` through a top segment, a lockup
latch and segment j of partition p, and leaves through the test mode
gate at ``scan_out[8p+j]``. The chains are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Count
   * - Chain length
     - 1,061 or 1,062 flops
   * - Top segment
     - 349 or 350 flops
   * - Partition segment
     - 711 or 712 flops
   * - Lockup latches in the partitions
     - 32, one at the end of each partition segment
   * - Lockup latches at the top
     - 34, one before each partition's ``scan_in`` and two where top
       segments change clock branch

The figures are those of the routed layout of commit e8f5dca. The lockup
latches are DLLx1 cells (the ECO may upsize a few). The top segments are
cut so that the whole chains differ by one flop at most, and the flops
behind one leaf clock gate follow each other on a chain. The TAP's
``tck`` flops (``u_tap``) and the two request hold flops of the reset
synchronizer (``u_reset_sync.request_hold`` and
``u_reset_sync.request_seen``, section 4.2) are outside the chains.
Every SDFH passes its bit on from QN, so chains of odd length invert.
The flow writes a chain definition file for each level with the cells in
shift order and the polarity of each chain.

8.3 Memory BIST
---------------

Each partition has its own engine (``hje_mbist_engine`` with four
memories) for its banks. The top has one engine for the two context
memories and one for the two output buffer banks. Every engine runs
March C- with all-zero and all-one data:
up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0). Reads
are compared one cycle later.

The MBIST request from the TAP passes a synchronizer on ``clk`` and one
more register, the hold, which stops the input (``s_axis_tready`` low).
The controller then waits until the core has finished all the work that
needs no further input. The request queues, partitions, result queues
and output buffer must be empty, the emitter must hold nothing but an
open run whose counted rows are all sent, and every run tag must be free
but the one held by that run, for a quiet spell of 15 cycles. A request
credit returns as soon as its request leaves a partition's queue, before
its result exists, so the spell must be longer than the partition
pipeline.

The drain does not wait for an open probe run to close, nor for a beat
that the key decoder holds for the rest of an item split across beats.
Both finish only with more input, which the hold keeps out, and the
core reset that ends the test drops them with the rest of the packet.
While ``mbist_select`` is high the emitter makes no run context reads,
so a run left open does not read the memories under test.

After the quiet spell the controller raises ``mbist_select``, which also
opens every clock gate, and pulses ``mbist_start``. The partitions
register both. All engines run in parallel, so the run length is set by
the 256-word banks at 10 operations a word, 2,560 cycles or about 58
``tck`` periods. Done is raised two cycles after the last fail flag can
change, so a capture never shows done with a fail flag missing. The fail
flags map to the memories as given in the interface specification,
section 8.3.

The memory models hold three faults for the testbench, each chosen by a
plusarg whose TOKEN is an instance path such as ``u_partition_2.u_bank_1``
or ``u_outbuf_1``. A model takes the fault when its own path contains the
parts of TOKEN in order, compared in letters and digits only and ignoring
case, so ``u_bank_2`` selects bank 2 of every partition. The faults are
given in the table below.

+-----------------------+---------------------------------------------+
| Plusarg               | Fault                                       |
+=======================+=============================================+
| ``+ram_fault=TOKEN``  | bit 7 of word 3 reads as 1                  |
+-----------------------+---------------------------------------------+
| ``+ram_couple=TOKEN`` | every write to word 40 also writes word 20  |
+-----------------------+---------------------------------------------+
| ``+ram_rise=TOKEN``   | a write that raises word 20 from all zeros  |
|                       | sets word 40 to all ones                    |
+-----------------------+---------------------------------------------+

Only the descending elements find the first coupling fault. They write
word 40 before they read word 20, so that read finds the inverse of the
value it expects. The ascending elements read and rewrite word 20
before they reach word 40, and the later write gives word 20 the value
it already holds. Only the first ascending element (read 0, write 1)
finds the second fault. It raises word 20 before it reads zeros at word
40. The descending element that reads 0 and writes 1 raises word 20
only after it has passed word 40, and the later elements find word 40
holding ones where they expect ones or overwrite it first.

9 Floorplan
===========

9.1 Partition
-------------

The partition is 118 x 115.83 um, with a core of 115.83 x 113.67 um (421
rows of 2,145 sites) set in by four rows on every edge. The core is
derived from the netlist in section 11.4. Its four banks stand in two
columns that face each other across the way compare. The west column is
mirrored (MY) and the east column is not (R0), so both have their pins
on the inner edge, and every read bus stays within 28 um of the middle.
The two bank stacks stand in the middle of the core's height. All pins
are on the east edge, one on every second M4 track (96 nm apart), so
that the top's V4 cuts on neighbouring pins keep their 34 nm spacing.
Each pin is 0.2 um long, so that the partition's own vias to a pin land
inside its shape. The 628 request pins then need 60.3 um. They take the
south 67 um of the edge, and the 169 result pins the north 48.8 um. The
partition routes its signals and its own grid on M1 to M6 and brings its
supply out on M6 straps.

9.2 Top
-------

The partitions stand in two columns, flush with the die corners.
Partitions 0 and 2 are placed in the west column (R0) and partitions 1
and 3 in the east column, mirrored about the vertical axis (MY), so the
pin edge of every partition faces the spine between the columns. The
top logic fills the spine and the channels. The output buffer banks sit
one above the other at the spine's north end, below a band of 5.4 um
for the ``m_axis`` registers, and the context memories stand back to
back on the spine's axis below them, at the height of the channel
between the partition rows. Each memory's pin edge faces a column of
logic. The input pins are on the south edge and the output pins on the
north edge, both within the width of the spine and its channels. The
test pins are on the west edge, in the channel between the west
partitions. The east edge has no pins.

The height of the die is that of the partition stack, and the top's
whole area goes into the width of the spine. The spine is derived from
the top netlist's cell area, with every flop outside the TAP counted as
its scan twin, at 45% utilisation of the top's own area (spine and
channels):

- die area = four partitions + four memories + cell area / 0.45,
- spine = die area / die height - 2 partitions - 2 channels.

The spine is never narrower than 40 um, where the output buffer banks
(33.25 um) fit one above the other. The main dimensions are listed
below for the netlist of 43,934 cells (7,683 um2 once scanned).

.. list-table::
   :header-rows: 1
   :widths: 30 24 46

   * - Item
     - Size
     - Note
   * - Partition
     - 118 x 115.83 um
     - 52% utilisation, section 11.4
   * - Channel
     - 10 um
     - between the partition rows, and between each column and the
       spine
   * - Die height
     - 241.92 um
     - 2 x 115.83 + 10 um, the north row on a 0.192 um step, whole rows
   * - Spine
     - 55.8 um
     - 45% of the top's own area, at least 40 um
   * - Die
     - 311.8 x 241.92 um
     - 2 x 118 + 2 x 10 um + spine, 75,430 um2, 1.29:1

The die is 3.3% narrower than 4:3, because the partitions at 52% set
its height and the netlist its area. A spine sized at 55% of the top's
own area (48.7 um for the netlist of that time) could not be routed.
The router counted fewer tracks across the spine's axis, where the
memories stand, than nets that had to cross it, and with fewer tracks
held back the hold buffers then crowded the channel mouths at the east
partitions' pins. Both runs are recorded in the run records neuquen_hje
01 (outline) and neuquen_hje 04 (global route). The memories leave M5
and M6 over them to signals (section 10), so that wires cross the spine
over the memories as well as between them.

The routing layers are assigned as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Level
     - Layers
   * - Partition
     - M1 to M6, signals and its own grid
   * - Top
     - M2 to M7 for signals (clocks on M4 to M7), over the partitions
       on M7, with a supply strap of each rail every 5.4 um on M7
   * - Top grid
     - M8 and M9, power only

10 Power grid
=============

The supply comes from a bump array at 50 um pitch above the block, with
VDD and VSS bumps in a checkerboard. Each rail thus has one bump per
5,000 um2, 15 bumps a rail over the die (a 6 x 5 array). M8 and M9 carry
only power, so their straps are wide (1.6 um every 2.6 um, alternating
VDD and VSS, 1.0 um apart), and a 20 um bump pad covers about four
straps of its own rail in each direction. Narrow straps at this bump
density would exceed the top's share below. M7 takes the supply down to
the rails and crosses the partitions' M6 supply pins. The memories' M4
supply pins are joined to M7 by pairs of M5 straps up and M6 straps
across, every 5.4 um over each memory, as the partition joins its banks.
Stacks from M4 straight to M7 at every pin under every M7 strap would
close M5 and M6 over the memories to signals, and where an M7 strap ends
on a pin, their partial five-cut arrays give an M5 pad of a width that
M5.W.3 bars. A static IR run on the floorplanned grid with the real bump
points settles the grid.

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

10.1 Decoupling cells
---------------------

Both levels place decap cells (``DECAPx1`` to ``DECAPx10`` of the LVT
library, LEF class CORE SPACER) in part of the free row space before
detailed routing. Each cell is one nmos and one pmos device of 3N fins
(N is the size in the cell name), cross-coupled so that both gates are
held in inversion between VDD and VSS. The kit's Liberty has no decap
cell and its LEF gives no capacitance, so the figures of these cells
are estimates. They are simulated in ngspice from the device sizes of
the kit's cell netlist, with the kit's BSIM-CMG models at TT, 0.70 V and
25 C, the corner of the idle-power figure. The leakage is the DC supply
current times the supply voltage, and the capacitance is the
small-signal capacitance between VDD and VSS at 1.1 GHz. The estimates
are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Cell (estimates)
     - Fins, both devices
     - Capacitance
     - Leakage
   * - ``DECAPx1_ASAP7_75t_L``
     - 6
     - 0.402 fF
     - 2.31 pW
   * - ``DECAPx2_ASAP7_75t_L``
     - 12
     - 0.803 fF
     - 4.54 pW
   * - ``DECAPx4_ASAP7_75t_L``
     - 24
     - 1.607 fF
     - 8.99 pW
   * - ``DECAPx6_ASAP7_75t_L``
     - 36
     - 2.410 fF
     - 13.45 pW
   * - ``DECAPx10_ASAP7_75t_L``
     - 60
     - 4.017 fF
     - 22.36 pW

Both figures scale with the fin count, at 0.067 fF and 0.37 to 0.39 pW
a fin. Nearly all of the leakage is gate leakage, because neither device
has a voltage across its channel. The same simulation gives INVx1 a
leakage of 0.56 to 0.79 times its Liberty value, so the leakage estimate
can be low by up to a factor of two. It also leaves out the capacitance
of the cells' own wiring and diffusion, and therefore understates the
capacitance.

A level's decap capacitance C is the sum over the five sizes of the
count in its final DEF times the capacitance above. The top's figure
also counts the decaps of each of its four partition instances, as its
sign-off power figure counts each partition's power. C is compared with
the charge that the peak workload draws in one cycle, Q = P / (VDD f),
where P is the level's sign-off power figure at TT and f is 1.1 GHz.
The decaps hold the charge C VDD. At the power figures of release 1.0.1
(36.04 mW for a partition and 188.60 mW for the die), Q is 46.8 pC and
244.9 pC, which C VDD would match at 66.9 pF and 350 pF. The run record
of each layout gives its counts, C and the share C VDD / Q.

The power analysis of the netlists sees no decap, because the netlists
hold no physical cells and the Liberty no decap cell. The idle-power
figure of section 5 therefore adds the leakage estimate of the top and
its four partitions to the standard-cell power, both idle and at full
load, and the 15% bar applies to the sums. The estimate is reported on
a line of its own, marked as an estimate and with its source, beside
the measured figures.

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

The first match is counted in the table below, from the ``s_axis``
transfer of a beat to the ``m_axis`` transfer of the beat that carries
its pair. The beat holds eight 32-bit probe keys, the match is in lane
7, and the engine is idle before it, with every gate closed. Lane 7
shares its partition with lane 3, whose request issues first.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Stage
     - Cycles
   * - Input port
     - 1
   * - Key decoder
     - 2
   * - Decode gate, registered work term
     - 1
   * - Run collapser
     - 1
   * - Hash and dispatch
     - 1
   * - Request queue, lane register and entry
     - 2
   * - Queue wait behind lane 3
     - 1
   * - Issue register
     - 1
   * - Bank read
     - 1
   * - Result queue, write, count and response register
     - 3
   * - Match emitter, receive, stage, active and beat registers
     - 4
   * - Output register
     - 1
   * - Total
     - 19

The limit is 22 cycles. A match in lanes 0 to 3 takes one cycle less.
The decode gate costs its cycle because the input register's wake lasts
one cycle only, while the decoder's first stage reaches the gate's
enable through the root register one cycle later. A run's lookup is sent
when the run opens, so the collapser holds no key back and an input
pause adds no latency. The measured figure is in the README.

11.3 Throughput
---------------

A beat of 32-bit keys carries eight keys, and with evenly hashed keys
each partition receives two of them. A partition issues one lookup a
cycle, so the input runs at one beat every two cycles, and four lookups
and four pairs leave the block each cycle. On evenly hashed keys without
runs the bench must measure at least 3.96 lookups and 3.96 pairs a
cycle.

Runs and packet ends take cycles of their own. A beat of four two-row
runs takes three cycles, beats of one run each in one partition take
two, and a one-beat packet of eight keys takes about three, against two
for a beat of eight distinct keys.

11.4 Cells and area
-------------------

The partition's core is derived from its netlist at 52% utilisation,
macros included. Cells count every flop as its scan twin. The layout
adds clock, repair and hold buffers and tap cells, whose area was
measured on the routed partition of the earlier 118 x 106 um outline,
and the core is sized for them as well. The derivation is listed below.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Item
     - um2
   * - 19,160 cells, scanned
     - 3,616.5
   * - Four banks of 16.72 x 42.0 um
     - 2,809.0
   * - Clock, repair and hold buffers (measured)
     - 344.5
   * - Tap cells, 0.46% of the core (measured)
     - 60.4
   * - Total
     - 6,830.4
   * - Core, 115.83 x 113.67 um (421 rows)
     - 13,166
   * - Utilisation
     - 52%

The die adds four rows of margin on every edge, 118 x 115.83 um in all
(13,668 um2). The floorplan
check holds the routed partition to 52% within one point.

The top was estimated at 17,000 cells, with two context memories of
8.36 x 33.6 um and two output buffer banks of 33.25 x 46.8 um (3,674
um2 of macros). Its netlist came out larger, so the top is not sized
from the estimate. Its outline follows from the netlist's cell area as
derived in section 9.2, and the leaf clock gates of section 5 keep the
count within the sign-off bar.

The partition is built from LVT cells alone. The top's layout also takes
SLVT cells where its timing repairs need them, within the cap of 25% of
its cells. The front's decode paths into the run collapser and the tag
free lists have 20 to 31 gates, and in LVT alone they missed the period
by about 65 ps after the clock tree.

WAYS sets the macro count at 4 x WAYS + 4. It is chosen at trial
synthesis within 2 to 6, and only WAYS = 4 gives the 20 macros of this
plan. The sign-off cell ceilings are 48,000 for the partition and
34,000 for the top, and sign-off passes synthesized counts up to 1.5
times the ceiling. Measured figures are in the README.

12 Spare cells
==============

Both levels carry spare cells from release 1.1 on, so that a logic fix
after tapeout can be made in the metal layers alone. The cells stand in
groups on a regular grid over the standard-cell rows. A patch takes its
gates from the groups next to the logic it changes.

12.1 Group
----------

Every group holds the 13 cells in the table below, 1.49 um2 in one row
5.51 um long. The mix covers the inversions, the two-input functions and
the AND-OR and OR-AND forms that a register's next-state logic is made
of, a buffer for a long new net, one scan flop for a new register, and
a tie cell of each value. The gates are the x1 and x2 sizes, which the
repairs of the layout also use.

.. list-table::
   :header-rows: 1
   :widths: 22 34 10 14

   * - Cell name
     - Master
     - Count
     - Area (um2)
   * - ``inv_0``, ``inv_1``
     - ``INVx2_ASAP7_75t_L``
     - 2
     - 0.117
   * - ``nand2_0``, ``nand2_1``
     - ``NAND2x1_ASAP7_75t_L``
     - 2
     - 0.175
   * - ``nor2_0``, ``nor2_1``
     - ``NOR2x1_ASAP7_75t_L``
     - 2
     - 0.175
   * - ``aoi22_0``
     - ``AOI22x1_ASAP7_75t_L``
     - 1
     - 0.146
   * - ``oai22_0``
     - ``OAI22x1_ASAP7_75t_L``
     - 1
     - 0.146
   * - ``xor2_0``
     - ``XOR2x1_ASAP7_75t_L``
     - 1
     - 0.175
   * - ``buf_0``
     - ``BUFx4_ASAP7_75t_L``
     - 1
     - 0.102
   * - ``flop_0``
     - ``SDFHx1_ASAP7_75t_L``
     - 1
     - 0.365
   * - ``tiehi_0``
     - ``TIEHIx1_ASAP7_75t_L``
     - 1
     - 0.044
   * - ``tielo_0``
     - ``TIELOx1_ASAP7_75t_L``
     - 1
     - 0.044

Every spare is named ``spare_G_NAME``, where G is the group's number.
The gates' inputs and the flop's D are tied to the group's tie-low cell
on the net ``spare_G_tie``, and the gates' outputs are left open. The
gates and the tie net are dont_touch, so that no repair sizes, buffers
or removes them. The flop is not, because the clock tree builder must
be free to take it as a sink.

12.2 Grid and count
-------------------

The bar is that the centre of every placed standard cell lies within
20 um of the centre of a group. The grid divides the core into equal
cells no wider or taller than 24 um, and a group stands at the centre
of each. A cell's centre is then at most half the diagonal of a grid
cell from a node, 16.2 um at the partition's 23.2 x 22.7 um, which
leaves 3.8 um for the moves below. A node that falls on a macro moves to the nearest row
segment within one pitch, and is left out when none is that near or
when a group already stands within half a pitch. The group is placed
fixed on its sites, clear of the well taps, right after global
placement, so that legalization moves the other cells round it and the
group stays in one piece.

The grid and the count it gives at each level are listed in the table
below. The spares count in utilization, and the partition stays at 52%
within one point on the release 1.0 outline.

.. list-table::
   :header-rows: 1
   :widths: 22 22 22

   * - Item
     - Partition
     - Top
   * - Grid
     - 5 x 5
     - 14 x 11
   * - Grid cell (um)
     - 23.2 x 22.7
     - 22.3 x 22.0
   * - Groups
     - 21
     - 48
   * - Spare cells
     - 273
     - 624
   * - Spare area (um2)
     - 31.2
     - 71.4
   * - Share of standard-cell area
     - 0.78%
     - 0.78%

The top's nodes on the four partitions are left out, except those
within one pitch of the spine and the channel, which move to the rows
at their edges. The project's spare distance check measures the
largest distance at each level against the 20 um bar.

12.3 Spare flops
----------------

A spare flop is a scan flop like any other. Its SE pin takes the scan
enable of its level, and the chain stitching of section 8.2 takes it
with the functional flops, so every chain still shifts through every
flop and the 5% balance holds.

Every flop of the partition runs on the one gated clock of section 5,
and so does its spare flop. The top's spare flops take the root clock
``clk``, so that a patch can give a new register either a gated or an
ungated clock by changing only its CLK net. They join the chains with
the root branch's own flops, ahead of the decode and emission branches,
so a top segment still changes branch at most twice and the lockup
latches of section 8.2 stay where they were. The memories' and banks'
clock pins are hung on leaves that clock functional flops of their own
branch, never on a leaf that clocks spare flops alone.

The top's spare flops and their branch of the root tree run in idle as
well, since the root clock is not gated, and so do the clock pins of
the 10 leaf clock gates that release 1.1 copies beyond the output
buffer banks. The idle-power check's report of the idle window gives
their cost together; it is not split between them. From the clean
release 1.0.1 run (``90877dd``) to the clean release 1.1 run
(``7b025f6``), the sequential group rose from 0.225 to 0.291 mW
(internal power at the flops' clock pins) and the clock network from
0.390 to 0.588 mW; the combinational group stayed at 0.258 and
0.259 mW, and the standard cells' leakage did not change. The
standard cells' idle power rose from 0.873 to 1.138 mW, which takes the
idle figure from 1.2% to 1.6% of full load against the 15% bar.

13 Release 1.2
==============

Release 1.2 is made from the routed release 1.1 top by a change of the
metal layers alone, and the partition stays as it is. The revision
changes the two items in the table below, both in the top.

From release 1.3 on the revision stands in the sources, and both levels
are laid out anew (design review, section 2). The metal-change stage, its patches and
its sign-off configurations described in this section are kept in the
repository outside the build, and the make targets that it names run
at commit ``58eaed7``.

.. list-table::
   :header-rows: 1
   :widths: 26 18 18 38

   * - Item
     - Release 1.1
     - Release 1.2
     - Logic changed
   * - IDCODE (interface specification, section 8.1)
     - 0x14A45001, version 1
     - 0x24A45001, version 2
     - the value that bits 28 and 29 of ``u_tap.idcode_register``
       capture
   * - Configuration bit 9 (interface specification, section 3.2)
     - reserved
     - ignored
     - ``beat_bad`` of ``hje_config`` leaves bit 9 out of the reserved
       bits

The registers whose next state changes are listed in the table below.
The configuration fields keep their data inputs, and only their enable
changes, through the eight clock gates that ``apply`` drives.

.. list-table::
   :header-rows: 1
   :widths: 52 10 38

   * - Registers
     - Count
     - Change
   * - ``u_tap.idcode_register[28]`` and ``[29]``
     - 2
     - D, the value captured in Capture-DR
   * - ``u_front.u_key_decoder.stage_1_bad`` and ``low_bad``
     - 2
     - D, from ``beat_bad``
   * - key_width, run_length, probe, item_count and item_offsets of
       ``u_front.u_config``
     - 111
     - enable, from ``apply``

A new synthesis of the release 1.2 RTL, with the script and settings of
release 1.1, restructures most of the top's logic, so it cannot serve
as the target of the metal change. The change of the routed netlist
follows the table above instead.

The testbench's run ``+test=revision`` holds the cases of the revision,
each with its own verdict. Release 1.1 must fail the IDCODE reads after
``trst_n`` and after a reset through ``tms`` and the beat with bit 9
alone among the reserved bits. Both releases must pass the beats with
bit 9 and another reserved bit.

13.1 Metal change
-----------------

The release 1.2 top is the routed release 1.1 top with new connections
to four spare cells (section 12), made on M1 to M4 by the ECO stage of
the flow (``make layout-eco``). No cell is added, removed, moved or
resized, and the fill stays in place. The stage first checks both
levels' release 1.1 final DEFs against their recorded hashes, so that
it patches release 1.1 and nothing else. It finds the changed registers
by name and their gates and nets by tracing from them, and takes the
free spares nearest to the logic that they change. A spare whose pin the
router cannot reach past the held wiring is passed over for the next
nearest. The spares taken on the release 1.1 layout of run record
neuquen_hje 15 are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 20 46 34

   * - Spare cell
     - Inputs
     - Drives
   * - ``spare_12_nor2_1``
     - ``~state[2]`` of the TAP (``_001518_``) and a decode that is low
       in Shift-DR and Capture-DR alone (``_028743_``)
     - ``release_1_2_capture``, high in Capture-DR alone
   * - ``spare_21_xor2_0``
     - the release 1.1 next state of ``u_tap.idcode_register[28]``
       (``_028801_``) and ``release_1_2_capture``
     - the register's D pin
   * - ``spare_12_xor2_0``
     - the release 1.1 next state of ``u_tap.idcode_register[29]``
       (``_028803_``) and ``release_1_2_capture``
     - the register's D pin
   * - ``spare_1_tiehi_0``
     - none
     - pin E of the AND5 ``_051231_`` in the reserved-bit tree of
       ``beat_bad``, in place of the QN of
       ``u_front.u_input_port.beat_data[9]``

Each XOR2 inverts its bit's captured value in Capture-DR and passes the
release 1.1 next state in every other state. The gates that drove the
two D pins keep their place and now drive the XOR2 spares. The
reserved-bit tree takes the inverted register outputs, so a 1 on its
bit 9 input stands for bit 9 at 0, as if the bit were left out.

The 11 nets whose pins change are the patch nets. Three of them only
lose pins: the QN net of ``beat_data[9]`` (``_010332_``) and the tie nets
``spare_12_tie`` and ``spare_21_tie``. They keep their wiring less the
branch to the lost pins. The other eight are routed anew on M2 to M4 in
a router session of their own, in which every other net is held as
special wiring, and their wiring is then spliced into the patched
layout. Outside the patch nets the final DEF equals that of release 1.1
line for line. The frozen check of the release 1.2 configuration holds
every layer against release 1.1 and excepts the patch nets alone.

The results of run record neuquen_hje 15 are given in the table below.
The sign-off figures come from ``--only`` runs of the configuration
``neuquen_hje_eco``, the others from the stage's own DEF comparison and
timing.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Release 1.2
     - Release 1.1
   * - Nets rerouted (frozen check), all of them patch nets
     - 11
     -
   * - Layers changed (DEF comparison)
     - M1 to M4, V1 to V3
     -
   * - Cells moved, removed and resized (frozen check)
     - 0, 0 and 0
     -
   * - Setup at SS, worst mode (sign-off)
     - +27.4 ps
     -
   * - Hold at FF (sign-off)
     - +11.7 ps
     -
   * - Hold at FF in every mode (stage timing)
     - +11.8 ps
     - +11.8 ps
   * - Hold at the D pins of ``idcode_register[28]`` and ``[29]``, tap
       mode (stage timing)
     - +40.9 and +48.0 ps
     - +21.3 and +27.7 ps

The frozen check counts one cell as added (cells_added 1). It is the
tie cell ``spare_1_tiehi_0``, whose output had no net in release 1.1,
and the DEF's component list is the same in both releases.

The equivalence check proves the patched routed netlist equal to the
synthesis of the release 1.2 RTL, and the RTL check proves it against
that RTL. The TAP bench of the release 1.2 sources reads 0x24A45001 and
passes all 28 of its results on the patched routed netlist
(``make sim-tap-netlist-eco``). On the release 1.1 netlist it fails the
five IDCODE reads and nothing else.

The top's own checks, all but the hand-off read-back, run again on the
release 1.2 layout with the patched sources
(``make own-checks-eco-layout``, a step of ``make signoff-eco``): flat
timing in every mode at SS and FF, the chains' shift, the four-state
reset on the release 1.2 RTL and synthesis, the Vt mix, the port
register clock spread, the clock gates' slew, idle power, IR at 1.25
times with both levels' release 1.2 sign-off runs, the floorplan, the
spare distance, the decap estimate, the MBIST and TAP simulations of
the routed netlist, and the faults that the top's list holds (reset,
idle power, IR, unlinked cell, aspect, MBIST and TAP). They read the release 1.1
partition and chain file, which the patch leaves as they were, and the
top's one extraction, which serves every corner. The spare distance
check still counts the four spare cells that the patch took as spares,
so its figure is that of release 1.1. The hand-off views of the top are
those of release 1.1; none is written from the release 1.2 layout.
