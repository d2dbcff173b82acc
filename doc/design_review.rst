.. ======================================================================
.. design_review.rst : design review findings of Neuquen-HJE
.. ======================================================================

=====================================
Neuquen-HJE design review findings
=====================================

1 Findings
==========

The architecture plan of Neuquen-HJE was reviewed twice. Rows R1 to R13
come from the first review and rows S1 to S4 from the second. Row A1 is
the architecture change that the second review caused, and it replaces
the fix of R13. Rows A2 to A18 are later changes of the architecture,
each made for the failing case it names. Rows O1 to O5 come from a
review of the 118 x 115.83 um partition outline and the die that
follows from it, which recomputed the area, the pins along the
partition edge and the boundary budgets from the scripts and the
routed partition. Rows E1 to E5 come from a review of the plan for
release 1.1 (spare and decoupling cells) and release 1.2 (a change in
metal only) against the released design's documents and scripts. Rows
P1 to P3 come from a review of the release 1.2 patch, its scripts and
its frozen and equivalence reports. Bench
runs are named as the
testbench selects them (``+test=NAME``), and flow runs by their make
targets and run records.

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
     - ``stalls``, with the input paused in mid-burst and
       ``m_axis_tready`` random or bursty down to 10%. Assertions check
       that no request or result arrives without its wake and that no
       beat or result waits at a closed gate. Every run but
       ``mbist_fault`` ends with a full table and a last burst that must keep 97% of the first
       burst's rate, so leaked credits or tags fail it.
   * - R2
     - Gate enables reset to 0 and opened only on a wake, so no gated
       flop saw a clock edge during reset. Valid bits, pointers and
       ``m_axis_tvalid`` stayed unknown after reset, and MBIST never
       clocked the banks or the top macros.
     - high
     - Reset and MBIST activity are terms of every gate's enable.
     - ``resets``, a reset in mid-traffic followed by probes of keys
       from the old table. The four-state reset check, every control
       output known 16 cycles after the resets. ``mbist_fault`` with a
       stuck cell in a table bank, a context memory and an output
       buffer bank, and with a coupling fault that only the descending
       elements find in bank 2 of every partition and in the other
       context memory and buffer bank.
   * - R3
     - MBIST was polled through a separate MBIST_STATUS instruction.
       Loading it dropped the memory select in the middle of the March,
       which takes 2,560 cycles (about 58 ``tck`` periods) on a 256-word
       bank, so the status came from an aborted run.
     - medium
     - MBIST_RUN holds the select while it is the instruction, and its
       data register captures done and the 20 fail flags.
     - ``tap``, polling while the run goes on and after it, with done
       cleared between runs. ``mbist_fault``, where the injected faults
       must set exactly the flags of their memories.
   * - R4
     - Output buffer words held only the 256 bits of ``tdata``, so
       beats buffered under back-pressure lost ``tkeep`` and ``tlast``.
       A packet ending with 4, 4 and 2 pairs gave two invented pairs and
       ran into the next packet.
     - medium
     - The pair count, ``tlast`` and ``tuser`` of every buffered word
       are held in flops beside the banks.
     - ``stalls``, with long ``m_axis_tready`` stalls and partial last
       beats, checked pair by pair.
   * - R5
     - In the build phase the run-length pair (key 7, length 3) gave
       one insert. Rows 1 and 2 were lost and every later row number
       shifted.
     - medium
     - A pair inserts its first WAYS rows, counts the rest as overflow
       and advances the row counter by its full length.
     - ``formats``, run-length build repeats up to WAYS + 2 rows, then
       probes. ``runs``, a run-length build with one to four copies.
   * - R6
     - Two run results whose tags share a parity (tags 4 and 6 from
       partitions 0 and 2) reached the emitter in one cycle, and both
       needed the single read port of context memory 0. Tags also
       return out of order, so a single free list could end up holding
       tags of one parity only.
     - medium
     - One free list per context memory. The emitter grants each read
       port to one partition a cycle and holds the other result.
     - ``runs``, with runs in all four partitions at once, and
       ``random``.
   * - R7
     - ``tck`` was missing from the shift and mbist modes, although the
       TAP flops are in every top netlist, so the constrained check
       failed in those modes.
     - medium
     - ``tck`` at 40 ns in all four top modes, with the test
       instruction held by case analysis in shift.
     - ``make place-neuquen_hje``, which times every mode (run record
       neuquen_hje 02).
   * - R8
     - MBIST_RUN with 64 run tags in flight and 40 beats buffered let
       March C- overwrite the context and buffer macros. After the run
       the emitter expanded runs of length 0xFFFFFFFF or lost them.
       Leaving SCAN_MODE left shifted-in credits and pointers behind.
     - medium
     - MBIST_RUN stops the input and selects the memories only after
       the core has been idle for 15 cycles. Leaving SCAN_MODE or
       MBIST_RUN, by instruction or by ``trst_n``, resets the core.
     - ``tap``, MBIST_RUN with traffic in flight, SCAN_MODE left by
       BYPASS and by ``trst_n``, and ``trst_n`` during MBIST_RUN, each
       followed by packets that are checked.
   * - R9
     - The cell ceilings of 48,000 and 34,000, with the 1.5 ratio
       applied at sign-off, would let synthesis pass at three times the
       estimates.
     - high
     - Kept, because synthesis settings alone move the count by half.
       The size is held by setting WAYS at trial synthesis against the
       estimates of 24,000 and 17,000 cells, and by checking the cell
       count at every merge.
     - ``make synth-table_partition`` and ``make synth-neuquen_hje``,
       with the counts reported against the estimates in the README.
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
     - ``make ir-early-neuquen_hje`` on the floorplanned top grid, and
       the sign-off IR check at both levels at 1.25 times peak power.
   * - R11
     - An outline of 115 x 104 um holds 6,465 um2 of cells, taps and
       banks, which is 54% before about 1,500 hold buffers at the bank
       inputs.
     - medium
     - Partition 118 x 106 um. The outline is derived from trial
       placement with the repair buffers in. The die of 296 x 222 um
       planned here is replaced by A8.
     - The floorplan check (``make ci-floorplan-table_partition``,
       ``make check-floorplan-neuquen_hje``).
   * - R12
     - The 8-bit set index had no partition pins, so each partition
       would repeat the hash (about 960 cells) or compute it in the bank
       address path (about 165 ps).
     - medium
     - ``req_set[63:0]`` joins the broadcast request bus, and queue
       entries grow from 66 to 74 bits.
     - ``workload`` and ``random``. ``make place-table_partition``,
       which times the bank address path.
   * - R13
     - The collapser held the last key of a word open until the next key
       arrived. An input pause of 10 cycles delayed a lane-7 match to
       about 26 cycles, over the limit of 22.
     - medium
     - An open run closed after two idle input cycles, and a run split
       by a longer pause cost a second lookup, with a worst first match
       of 18 cycles. Replaced by A1.
     - ``latency``, without contention, with the match in each lane.
   * - S1
     - The decoder could not tell the last keys of a column from padding
       in the final beat. A five-row build packet of 32-bit keys gave
       three extra inserts of key 0.
     - high
     - The configuration beat carries item_count. The decoder stops
       there and discards the rest of the packet up to tlast in both
       encodings, and a short packet sets the format error flag.
     - ``formats``, with padding after item_count, a short packet and
       key widths of 1 to 32 in both encodings.
   * - S2
     - The sticky overflow flag could not be read at any port, so a host
       would accept an incomplete join.
     - high
     - ``m_axis_tuser[0]`` carries overflow and ``m_axis_tuser[1]``
       format error on every tlast beat. Every data packet, build
       packets included, ends with a tlast beat.
     - ``formats``, with five keys in one set and a run-length build
       past WAYS. ``resets``, with an overflow before the reset.
   * - S3
     - A run was looked up only after it closed. Long runs broke the
       first-match limit of 22 cycles (about 116 cycles for 100 equal
       beats), and the two-cycle timeout broke the rule of one lookup
       per run.
     - high
     - Lookup at run open, as in A1.
     - ``runs``, with runs across beats and across pauses of 1, 2, 3 and
       10 cycles. ``latency``, with a run of 100 beats.
   * - S4
     - The output was undefined for build packets, and when a packet
       ended with no pair left to carry tlast.
     - medium
     - Exactly one tlast beat per data packet, build or probe, with
       tkeep 0 when no pair is left. Configuration packets and clears
       give none.
     - ``formats``, with a packet of misses and a clear in flight. The
       bench checks one tlast beat for every data packet in every run.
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
   * - A2
     - The top's branch gates took their branches' work terms from
       registers inside the branches. The clock tree reaches a gate
       about 280 ps before its branch's last register, so those terms
       reached the enable that much later. The emission gate's enable
       was the worst path after the clock tree on a 48.7 um spine
       (-224.5 ps), and the decode gate's enable from the decoder's
       spare register was the top's worst path in synthesis.
     - high
     - Each top branch gate takes its branch's own work through a
       register on the root clock. The gate stays open one cycle longer
       at the end of a burst, and the first beat after an idle period
       takes one cycle more, 19 cycles to the first match against the
       limit of 22.
     - ``latency``, from an idle engine. ``stalls``, with the wake and
       gate assertions of R1. ``make cts-neuquen_hje`` (run record
       neuquen_hje 03).
   * - A3
     - With the room decision alone in the ready register,
       ``s_axis_tready`` fell one cycle after the core entered reset,
       so a beat could be taken there and lost. Masking ready after the
       flop put two gates, one on the high-fanout reset, between the
       flop and the port (-92 ps). Feeding the ready flop from the
       reset synchronizer's first stage then broke the rule that a
       first stage feeds only its second stage.
     - high
     - ``s_axis_tready`` is a flop that drives the port alone. Its next
       state takes the synchronizer's output and the next value of the
       MBIST hold, and the core takes its reset from one distribution
       register after the synchronizer, so both change in the same
       cycle. The core enters and leaves reset three or four cycles
       after the pin, and the MBIST hold starts one cycle after the
       synchronized request. The interface specification, section 7,
       states the reset timing.
     - ``resets``, with a reset in mid-traffic and a beat waiting
       through a reset, which must be taken within 12 cycles of the
       release. ``tap``, MBIST_RUN with traffic in flight. The
       four-state reset check, and the sign-off crossing check.
   * - A4
     - Gate-level runs from random and all-ones starts fired the
       request queue's overflow check at time 0, before any reset, on
       state that the reset then clears. In four-state simulation the
       reset synchronizer is unknown at the first edge and the
       emitter's tag release word is unknown until its first release,
       and both fired checks although the design was right.
     - low
     - Every check is armed by the first reset, through a flag that
       only the checks read and that synthesis drops. A tag release
       decodes its word only when it is valid.
     - Every bench run in four-state simulation and from random
       starts.
   * - A5
     - The TAP's record of an active test mode (``test_active``) had no
       reset and was loaded only on rising ``tck`` edges. After
       power-up it could hold 1, which requests a core reset, so the
       core could not leave reset before ``tck`` ran.
     - medium
     - ``test_active`` is cleared while ``rst_n`` and ``trst_n`` are
       both low, and ``trst_n`` alone leaves it set, so leaving a test
       mode by ``trst_n`` still resets the core. The interface
       specification, section 7, asks for both pins low together once
       after power-up.
     - The four-state reset check, with both pins low at power-up.
       ``resets`` and ``tap``, with ``trst_n`` in mid-traffic and in
       each test mode.
   * - A6
     - The emission branch alone synthesized to 25,718 cells, more than
       the top's whole estimate of 17,000. Each result was copied from
       an input register into a six-entry buffer and again into the
       staging registers.
     - medium
     - Each partition's results wait in RSP_CREDITS (6) receive
       entries, written once from the pins, and the credit returns when
       the active register loads the result. Staging holds only the
       context words of staged runs. The output buffer keeps the
       ``m_axis`` register and one spare, decides at the bank pins on
       registered state only and keeps one of its 128 words free. The
       branch came to 19,533 cells with the same peak rate.
     - ``workload``, four pairs a cycle. ``stalls`` and ``runs``.
   * - A7
     - The front end alone synthesized to 34,193 cells and missed the
       clock by 175 ps before repair. The decoder copied every beat
       into a window of its own, and hash and dispatch took two stages.
       The latest path then became the 19-bit prefix sum of a bundle's
       lengths into the row registers, which synthesis built as ripple
       carries of about 1,000 ps.
     - medium
     - The decoder uses the input register as the upper half of its
       window and cuts items by shifts of 4, 2 and 1 item. Hash and
       dispatch are one stage. Run-length builds go in lane pairs.
       Bit-packed row offsets come from a lane count, and run-length
       sums take two cycles, one more cycle for a run-length bundle.
     - ``formats``, key widths of 1 to 32 in both encodings.
       ``runs``, ``workload`` and ``latency``.
   * - A8
     - A 4:3 die needs bands of rows over the partitions, whose height
       is half lost to the row halo, and the placer saw its rows 72.5%
       full. A spine sized at 55% of the top's own area (48.7 um) could
       not be routed. The router counted 4,048 tracks across the
       spine's axis for 4,053 nets, and with fewer tracks held back the
       hold buffers crowded the channel mouths at the east partitions'
       pins.
     - high
     - The die takes the height of the partition stack, and the top's
       whole area goes into the spine, sized at 45% of the top's own
       area. With the frozen netlist the die is about 320 x 222 um
       (about 1.44:1, not 4:3).
     - ``make place-neuquen_hje`` and ``make grt-neuquen_hje`` (run
       records neuquen_hje 01 and 04).
       ``make check-floorplan-neuquen_hje``.
   * - A9
     - Each scan chain ends in the partition's lockup latch, which
       passes its bit on the falling edge of ``clk``. With half the
       period for the outside counted from the rising edge,
       ``scan_out`` had no time, -111.5 ps at the partition's pins and
       -432.3 ps at the top's.
     - medium
     - The partition gives the top 30% of the period behind its latch,
       and the top's ``scan_out`` budget counts from the falling edge.
     - ``make scan-table_partition`` and ``make place-neuquen_hje``
       (run records table_partition 01 and neuquen_hje 02), in the
       shift and func modes.
   * - A10
     - The top synthesized to 75,553 cells, over the sign-off bar of
       51,000 (1.5 times 34,000), with a multiplexer on every bit of
       each wide holding register to keep its value.
     - medium
     - Synthesis turns those register enables into leaf clock gates
       (``ICGx2_ASAP7_75t_L``), about 750 of them, and writes hints for
       the equivalence check. Layout ties their SE pins to the
       qualified scan enable. The same RTL came to 59,070 cells.
     - ``make equiv-neuquen_hje``, which proves the netlist equal to the
       RTL with the hints. The scan shift check through every chain.
   * - A11
     - The partition's pins stood on every M4 track of its edge. The
       top's router landed V4 cuts on neighbouring pins 24 nm apart
       (cut spacing 34 nm), and left 248 markers and 7 shorts along the
       partition edges.
     - high
     - Each partition pin takes every second track and is 0.2 um long.
       The requests take the south 67 um of the edge and the results
       the rest. The abstract writes each pin's own M4 stub as part of
       the pin, not as an obstruction in the pin's end-of-line keep-out.
     - ``make layout-table_partition`` and ``make layout-neuquen_hje``
       (run records table_partition 06 and 07, neuquen_hje 08 to 10):
       no router violation at the top. Sign-off's routing and lvs
       checks.
   * - A12
     - In LVT alone, the front's decode paths (20 to 31 gates from the
       key decoder's bundle registers into the run collapser and the
       tag free lists) missed the period by up to 65 ps after the clock
       tree, and the repair stopped there.
     - high
     - The top's layout also takes SLVT cells where its repairs need
       them, within the 25% cap. The partition and synthesis stay LVT.
     - ``make cts-neuquen_hje`` (run record neuquen_hje 08). Sign-off's
       slack check, and the project's Vt mix and flat timing checks.
   * - A13
     - Memory clock pins (25 fF each) hung directly on leaf nets of the
       register tree slowed those leaves to 93 ps at TT, over the 60 ps
       limit at 16 register clock pins.
     - medium
     - Each memory clock pin is driven by a buffer of its own beside
       the pin, from the leaf that the tree gives its branch.
     - ``make cts-neuquen_hje`` (run record neuquen_hje 08). Sign-off's
       clocks check.
   * - A14
     - The memories' M4 supply pins were joined to M7 by stacks at every
       pin under every M7 strap, which closed M5 and M6 over the
       memories. Global route found no way across the spine at the
       output buffer banks (34 wires for 28 tracks at one bank's west
       edge), the ECO's late slew misses came from wires that ran some
       200 um round them, and where a strap ended on a pin the partial
       five-cut stacks broke M5.W.3.
     - high
     - The memory grid takes the pins up by M5 straps and across by M6
       straps, in pairs every 2.7 um, and joins M7 from M6. The ECO's
       narrowing of the barred vias is removed.
     - ``make grt-neuquen_hje`` and ``make eco-neuquen_hje`` (run record
       neuquen_hje 12): gcell edges over the adjusted capacity fell from
       966 to 261, and the ECO ended with no slew miss. Sign-off's drc
       check.
   * - A15
     - With the memory straps every 5.4 um, as in the partition, the
       floorplan's IR run read 2.15% of drop on VDD at the context
       memories, over the top's 1.9% share.
     - medium
     - The memory straps stand every 2.7 um.
     - ``make ir-early-neuquen_hje`` (0.76% VDD, 0.78% VSS) and
       sign-off's ir check (run record neuquen_hje 12).
   * - A16
     - The 115.83 um tall partition, with its M5 straps every 5.4 um,
       dropped 0.52% on VSS against its 0.5% share, at a clock buffer
       where a row begins beside a bank, 4.2 um of M2 rail from the next
       strap.
     - medium
     - The partition's M5 straps stand every 2.7 um.
     - Sign-off's ir check of the partition, 0.19% on VDD and 0.26% on
       VSS (run record table_partition 09).
   * - A17
     - In the TAP test the partition's chains shift, so its results
       carry chain bits, and the tag free lists' checks, armed from the
       first reset on, saw tags released twice. The gate-level runs of
       the partition's layout failed from two seeds of four.
     - medium
     - The checks stand beside the top's other checks and are disarmed
       from test mode until the core reset that ends it, which the
       interface specification gives. The logic is unchanged.
     - Sign-off's gatesim check of the partition, 24 of 24 (run record
       table_partition 09).
   * - A18
     - Every SDF* cell was barred from the layout's repairs, so a loaded
       scan flop kept x1 (134 ps and 173 ps of slew on the worst path),
       and the routed top's setup slack moved by up to 48 ps from one
       netlist to the next (+1.0 to +49.6 ps in func).
     - medium
     - From placement on, the top's repairs may size the SDFH
       cells, and they aim at +20 ps of setup slack.
     - ``make eco-neuquen_hje`` (run record neuquen_hje 12): +20.4 ps in
       func in the flow. The project's flat timing check.
   * - O1
     - The specification gave the top 450 ps of every partition port.
       ``req_credit`` and ``rsp_wake`` end in the top's logic (the
       dispatch credit counters, the emission branch's clock gate at
       the root), and from the north partitions they cross about
       180 um of spine, so the top's side measured up to 539 ps. A
       partition that used its whole 432 ps there would fail flat
       timing by some 90 ps.
     - medium
     - The top takes 600 ps of these two ports and the partition
       282 ps, in the partition's SDC, its sign-off configuration and
       the specification's port budget table.
     - Sign-off's sdc and slack checks of the partition (run record
       table_partition 09), and the project's flat timing check across
       both levels.
   * - O2
     - The bump file was that of the 222.2 um die, so the IR runs would
       have fed the new die from points 10 um south of its bumps, with
       no feed points on its north bump row.
     - high
     - The bump file is rewritten from the new floorplan
       (``make bumps-neuquen_hje``): a 6 x 5 array at 50 um.
     - ``make ir-early-neuquen_hje`` and sign-off's ir check (run record
       neuquen_hje 12), and the project's IR check at 1.25 times.
   * - O3
     - The top floorplan script's comment still derived the 318.7 x
       222.2 um die (1.43:1), which the floorplan check now fails.
     - low
     - The comment gives the derivation of the 311.8 x 241.92 um die.
     - Reading of the script against the floorplan log.
   * - O4
     - The specification set the partition's core in by four rows at
       three edges only, which read literally gives 2,165 sites, not
       2,145.
     - low
     - The core is set in by four rows on every edge.
     - Reading of the specification against the routed partition's
       rows.
   * - O5
     - The specification counted about 14 bumps a rail, where the die
       takes 15, and derived the tap area from a core that differs from
       the listed one by 31 um2.
     - low
     - The bump count is 15 a rail. The tap row gives the share of the
       core measured on the earlier layout. The locked limits' comment
       on the partition's area quotes an earlier estimate (6,821 um2 and
       a 13,118 um2 core) and is left as locked.
     - Reading of the specification.
   * - E1
     - The top's repair on the routed wires began with remove_fillers,
       which also removes unlocked DECAP cells, and refilled with FILLER
       cells only, so decaps placed before the route would vanish with
       no check failing. Locked instead, they would take the rows that
       the repair rounds need, and in release 1.2 any change of fill
       breaks the frozen base layers.
     - high
     - Decaps take half of each row gap before the first detailed route,
       leaving the half next to the cells for repairs. Every later stage
       removes FILLER cells only, and the release 1.2 stage touches no
       fill.
     - Decap counts at insertion and in the final layout in run records
       table_partition 11 (11,779 and 11,779) and neuquen_hje 14
       (12,824 and 12,824 on its first layout, 13,207 and 13,207 on the
       released one); the release 1.2 frozen check with fill kept, 27
       of 27 in the release run (run record release 1.2).
   * - E2
     - Spare scan flops outside the chains would fail the chain check,
       which counts every scan flop, and both stitchers take every scan
       flop anyway. In the partition the tree script hangs each bank on
       the nearest leaf with scan flop sinks, so a spare flop's leaf
       could clock a bank.
     - high
     - Spare flops are stitched into the chains by placement like any
       other flop, on the partition's gated clock and on the top's root
       clock, whose flops the top's chains take first. All spares carry
       the prefix ``spare_``, and the bank and memory clock pins take
       only leaves that clock functional flops.
     - The chain checks and the routed-netlist scan simulations
       (``check-chains-*``, ``check-scan-*``), the idle-power check and
       the routed-netlist MBIST runs (``sim-mbist-netlist``).
   * - E3
     - Testbench cases written to fail on the release 1.1 RTL and
       committed in tb/ would fail both levels' base sign-off, since the
       partition is tested by the top's bench. Rebuilding the base from
       an older commit needs git history that an exported checkout
       lacks.
     - high
     - rtl/, tb/, tests/ and the scripts stay at release 1.1. The RTL,
       model, bench and netlist-simulation changes are patches in eco/
       that make applies to copies. The change has its own sign-off
       configurations, with the same locked limits, and the partition
       is signed off again in the copy, because its bench is patched.
     - ``make eco-bench`` (the changed cases fail on the base copy and
       pass on the patched one); ``make signoff`` from a clean checkout.
   * - E4
     - The router moves neighbouring nets and clock trunks on an
       incremental route, which FIXED wires and dont_touch do not stop.
       A moved trunk shifts the top's skew, whose hold margin is about
       12 ps at FF, and release 1.2 may add no cell to repair it.
     - high
     - The patch's nets are routed in a session of their own with every
       other net held as special wiring, and their wires are spliced
       into the patched layout.
     - The release 1.2 frozen check, which holds every layer and
       excepts the patch nets alone (run record neuquen_hje 15); hold at
       FF in the release 1.2 timing against release 1.1's.
   * - E5
     - The kit's Liberty has no DECAP cell and the idle-power check
       links the netlist without physical cells, so decap leakage would
       add nothing to the idle figure, unseen.
     - medium
     - Decap capacitance and leakage are estimated by simulation of the
       kit's device sizes and marked as estimates (specification,
       section 10.1), and the idle-power check adds both levels'
       leakage estimate to idle and full load.
     - ``make check-idle-power``, whose output gives the decap leakage
       estimate and its source beside the measured figure;
       ``check-decap-*`` and ``check-decap-fault``.
   * - P1
     - The ECO stage patched whatever release 1.1 layout the build held,
       and frozen compares with that same file. The release 1.1 top of
       the first patch failed its own clocks check (port register skew,
       51.6 ps against 45.5 ps), and release 1.2 failed the same items;
       a later change of the release 1.1 flow would have been patched
       unseen.
     - high
     - Release 1.1's clock fault is mended in the clock tree stage. The
       stage checks both levels' release 1.1 final DEFs against the
       hashes in ``flow/neuquen_hje/release_1_1.sha256`` before it
       patches.
     - ``make check-release-1-1`` and ``check-release-1-1-fault``; the
       release 1.1 top's clocks check (run record neuquen_hje 14).
   * - P2
     - frozen held only the layers that the patch leaves alone, so one M3
       segment of a ``tck`` clock net moved by a track passed with 19 of
       19 items, and nets_rerouted was a figure that nothing compared.
     - medium
     - frozen holds every layer from V0 to Pad and excepts the 11 patch
       nets, with a written reason.
     - The moved segment fails frozen on ``layer/M3``; the patched
       layout passes 27 of 27 (run record neuquen_hje 15).
   * - P3
     - The specification's figures for the patch named no run record.
     - low
     - Run record neuquen_hje 15 holds them, and section 13.1 names it.
     - Reading of the specification against the run record.

2 Faults after release 1.2
==========================

The faults in the table below were found after release 1.2. Rows D1 to
D3 are faults of the design and are mended in its RTL, and row D4 is a
fault of the CI checks.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A two-row run-length build pair that was a packet's last pair,
       with its rows on lanes 6 and 7, lost its second row, because the
       end marker took lane 7 in the same step. Build pairs of lengths
       1, 4 and 2, for example, inserted six rows instead of seven.
     - high
     - The collapser's test of whether lane 7 already carries an insert
       takes lane 7's own insert condition, so it covers a two-row pair
       in the last lane pair as well as the second half of a three- or
       four-row pair.
     - Testbench run ``test=formats``, cases ``run_length_tail_*``
       (seven length patterns).
   * - D2
     - MBIST_RUN loaded inside a probe packet with an open run, or
       inside a build packet whose last beat ended inside an item, never
       set done. The drain waited for the run to close or the item to be
       completed, which only more input could do, and the hold kept that
       input out.
     - medium
     - The drain waits only for work that needs no further input, the
       emitter makes no context reads under MBIST, and the core reset
       that ends the test drops the open run, the held beat and the rest
       of the packet.
     - Testbench run ``test=tap``, cases ``mbist_in_probe_packet``
       and ``mbist_in_build_packet``.
   * - D3
     - SCAN_MODE followed directly by MBIST_RUN, or the reverse,
       requested no core reset, because one record stood for both test
       modes. A ``trst_n`` that fell within a ``clk`` period before a
       rising ``tck`` edge gave a request too short for ``clk`` to see.
     - high
     - The TAP records each test mode in a flop of its own, and two
       flops on ``clk`` with an asynchronous set, outside the scan
       chains, hold the request for at least one whole ``clk`` cycle.
     - Testbench run ``test=resets``, cases ``scan_mode_to_mbist_run``,
       ``mbist_run_to_scan_mode``, ``trst_after_mbist_table`` and
       ``trst_after_mbist_config``.
   * - D4
     - The flow's placed check counted only the instance pins that the
       constraint check listed, so a port without an input or output
       delay passed unseen.
     - medium
     - Ports without a delay are counted too, and a CI fault target with
       one port delay removed must fail the check.
     - CI checks ``ci-place-table_partition`` and
       ``ci-constraints-fault``.
