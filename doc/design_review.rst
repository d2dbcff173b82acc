.. ======================================================================
.. design_review.rst : design review findings of Neuquen-HJE
.. ======================================================================

=====================================
Neuquen-HJE design review findings
=====================================

1 Findings
==========

The architecture plan of Neuquen-HJE was reviewed twice. Rows R1 to R13
come from the first review and rows S1 to S4 from the second. Row A1 is the architecture change that the second
review caused, and it replaces the fix of R13. Bench runs are named as
the testbench names them, and flow runs are quoted.

The findings are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A probe burst ends with about 25 requests queued in each
       partition. The dispatch gate closed once its own stages drained,
       so ``req_wake`` fell and the partitions stopped with work and the
       packet marker inside. Credit pulses sent back meanwhile landed in
       a stopped counter, and credits leaked until ``s_axis_tready``
       stayed low. The emitter had no wake, and when stopped with
       ``m_axis_tready`` low it repeated beat 0.
     - high
     - The enable of every gate is the OR of the sender's wake, the
       branch's own work (valid stage, non-empty queue or buffer,
       expansion, untaken beat), credits or tags still owed, and reset
       or MBIST activity. Each partition has a new output ``rsp_wake``.
     - ``stalls``, with the input stopped in mid-burst and
       ``m_axis_tready`` held low. Assertions check that no transfer
       enters a branch whose gate is closed, and that the credits return
       to 32 and every tag is free when idle.
   * - R2
     - Gate enables reset to 0 and opened only on a wake, so no gated
       flop saw a clock edge during reset. Valid bits, pointers and
       ``m_axis_tvalid`` stayed unknown after reset, and MBIST never
       clocked the banks or the top macros.
     - high
     - Reset and MBIST activity are terms of every gate's enable.
     - ``resets``, the four-state reset simulation and a reset in
       mid-traffic followed by a probe of a key from the old table.
       ``tap_mbist``, MBIST on every macro at RTL and on the final
       netlist.
   * - R3
     - MBIST was polled through a separate MBIST_STATUS instruction.
       Loading it dropped the memory select in the middle of the March,
       which takes 2,560 cycles (about 58 ``tck`` periods) on a 256-word
       bank, so the status came from an aborted run.
     - medium
     - MBIST_RUN holds the select while it is the instruction, and its
       data register captures done and the 20 fail flags.
     - ``tap_mbist``, polling early and at the end, and with an injected
       fault that must set exactly that macro's flag.
   * - R4
     - Output buffer words held only the 256 bits of ``tdata``, so
       beats buffered under back-pressure lost ``tkeep`` and ``tlast``.
       A packet ending with 4, 4 and 2 pairs gave two invented pairs and
       ran into the next packet.
     - medium
     - ``tkeep`` and ``tlast`` of every buffered word are held in flops
       beside the banks.
     - ``stalls``, with long ``m_axis_tready`` stalls and partial last
       beats, checked pair by pair.
   * - R5
     - In the build phase the run-length pair (key 7, length 3) gave
       one insert. Rows 1 and 2 were lost and every later row number
       shifted.
     - medium
     - A pair inserts its first WAYS rows, counts the rest as overflow
       and advances the row counter by its full length.
     - ``runs``, a run-length build column with repeats of 1, 3 and
       WAYS + 2 rows, then probes.
   * - R6
     - Two run results whose tags share a parity (tags 4 and 6 from
       partitions 0 and 2) reached the emitter in one cycle, and both
       needed the single read port of context memory 0. Tags also
       return out of order, so a single free list could end up holding
       tags of one parity only.
     - medium
     - One free list per context memory. The emitter grants each read
       port to one partition a cycle and holds the other result.
     - ``runs``, with all four partitions returning runs whose tags
       share a parity.
   * - R7
     - ``tck`` was missing from the shift and mbist modes, although the
       TAP flops are in every top netlist, so the constrained check
       failed in those modes.
     - medium
     - ``tck`` at 40 ns in all four top modes, with the TAP instruction
       held by case analysis in shift.
     - "placed timing" of the top in every mode.
   * - R8
     - MBIST_RUN with 64 run tags in flight and 40 beats buffered let
       March C- overwrite the context and buffer macros. After the run
       the emitter expanded runs of length 0xFFFFFFFF or lost them.
       Leaving SCAN_MODE left shifted-in credits and pointers behind.
     - medium
     - MBIST_RUN stops the input and waits for the core to drain before
       it switches the memories. Leaving SCAN_MODE or MBIST_RUN, by
       instruction or by ``trst_n``, resets the core.
     - ``tap_mbist``, entering MBIST and scan mode with traffic in
       flight and asserting ``trst_n`` in the middle of MBIST, then
       checking the next packet.
   * - R9
     - The cell ceilings of 48,000 and 34,000, with the 1.5 ratio
       applied at sign-off, would let synthesis pass at three times the
       estimates.
     - high
     - Kept, because synthesis settings alone move the count by half.
       The size is held by setting WAYS at trial synthesis against the
       estimates of 24,000 and 17,000 cells, and by checking the cell
       count at every merge.
     - "cell count at first synthesis", reported against the estimates
       in the README.
   * - R10
     - VDD and VSS bumps alternate on the 50 um array, so each rail has
       one bump per 5,000 um2. Scaling the kit's 1.3% (narrow M8 and M9
       straps, each rail at 50 um) gives about 2.2%, over the top's
       share of 1.9%.
     - high
     - Shares kept. M8 and M9 carry only power, so their straps are
       wide, and each bump feeds several points under its 20 um pad. A
       static IR run on the floorplanned grid with the real bump points
       comes before the grid is settled.
     - "early static IR run" on the floorplanned top grid, "signoff ir"
       at both levels, and the IR figure at 1.25 times peak power.
   * - R11
     - An outline of 115 x 104 um holds 6,465 um2 of cells, taps and
       banks, which is 54% before about 1,500 hold buffers at the bank
       inputs.
     - medium
     - Partition about 118 x 106 um and die about 296 x 222 um. The
       outline is derived from trial placement with the repair buffers
       in.
     - "placed utilisation script" for each partition.
   * - R12
     - The 8-bit set index had no partition pins, so each partition
       would repeat the hash (about 960 cells) or compute it in the bank
       address path (about 165 ps).
     - medium
     - ``req_set[63:0]`` joins the broadcast request bus, and queue
       entries grow from 66 to 74 bits.
     - ``workload``, with probes covering every set of every partition.
       "placed timing" of the bank address path.
   * - R13
     - The collapser held the last key of a word open until the next key
       arrived. An input pause of 10 cycles delayed a lane-7 match to
       about 26 cycles, over the limit of 22.
     - medium
     - An open run closed after two idle input cycles, and a run split
       by a longer pause cost a second lookup, with a worst first match
       of 18 cycles. Replaced by A1.
     - ``latency``, without contention, with the match in the last lane
       and a pause after the word.
   * - S1
     - The decoder could not tell the last keys of a column from padding
       in the final beat. A five-row build packet of 32-bit keys gave
       three extra inserts of key 0.
     - high
     - The configuration beat carries item_count. The decoder stops
       there and discards the rest of the packet up to tlast in both
       encodings, and a short packet sets the format error flag.
     - ``runs``, with item_count smaller than the data and key widths
       of 1 to 32.
   * - S2
     - The sticky overflow flag could not be read at any port, so a host
       would accept an incomplete join.
     - high
     - ``m_axis_tuser[0]`` carries overflow and ``m_axis_tuser[1]``
       format error on every tlast beat. Every data packet, build
       packets included, ends with a tlast beat.
     - ``runs``, with a set overflow and a run-length build past WAYS.
   * - S3
     - A run was looked up only after it closed. Long runs broke the
       first-match limit of 22 cycles (about 116 cycles for 100 equal
       beats), and the two-cycle timeout broke the rule of one lookup
       per run.
     - high
     - Lookup at run open, as in A1.
     - ``runs``, with a run of 100 beats and pauses of 1 to 10 cycles.
       ``latency``.
   * - S4
     - The output was undefined for build packets, and when a packet
       ended with no pair left to carry tlast.
     - medium
     - Exactly one tlast beat per data packet, build or probe, with
       tkeep 0 when no pair is left. Configuration packets and clears
       give none.
     - ``runs``, with an all-miss packet and build packets.
   * - A1
     - The fixes of R13 and S3 could not both hold. The timeout split
       long runs into several lookups, and a lookup at close missed the
       first-match limit.
     - high
     - The lookup of a run is sent when the run opens. The context word
       holds the live row count and a closed bit, and the emitter
       expands rows as they are counted. A run stays open across input
       pauses and closes only at a key change or the packet end. The
       two-cycle timeout is removed.
     - ``runs`` and ``latency``.
