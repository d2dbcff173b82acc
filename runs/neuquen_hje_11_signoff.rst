.. ======================================================================
.. neuquen_hje_11_signoff.rst : length tests registered, placed slack met
.. ======================================================================

====================================================
neuquen_hje 11: placed slack met, whole sign-off
====================================================

Run 10 left the top's placed slack at -46.5 ps at SS with ideal clocks,
1.5 ps short of the project's -45 ps. This run moved the cause into the
RTL, rebuilt the top from synthesis and signed it again.

The placed path
===============

All 129 endpoints of the worst group ran from ``bundle_length`` in the
key decoder to ``out_key`` in the run collapser, through 24 cells and
670 ps of logic. The first four cells (119 ps) were the 16-bit compare
``length > 4`` of each lane; the lane-pair counts, their prefix sums,
the group range tests and the 32-bit group key select followed::

    91.6  ^ u_front.u_key_decoder.bundle_length[31]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
   125.2  ^ _047215_/Y (AND3x1_ASAP7_75t_SL)
   155.3  ^ _047216_/Y (AND2x2_ASAP7_75t_SL)
   186.7  ^ _047220_/Y (AO21x2_ASAP7_75t_SL)
   210.4  ^ _047224_/Y (AND2x4_ASAP7_75t_SL)
   ...
   904.5  v u_front.u_run_collapser.out_key[161]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
   -46.5  slack (VIOLATED)

Commit ``4ae6cd5`` registers two tests of each run-length pair in stage
2 of the decoder, beside the length: more than two rows (two lane
pairs) and more than four (set overflow). The collapser's lane-pair
counts start from these flops. An assertion in the collapser holds the
two flops to the tests of ``bundle_length`` whenever a bundle is valid.
With the decoder's 'more than two rows' test altered to 'more than
three' it fired in five of the bench's 16 runs (``formats``, ``runs``,
``stalls`` and both ``random`` seeds), and with the RTL as committed the
bench passed 16 of 16.

Synthesis gave 44,367 cells (44,460 before). The placement at
``4ae6cd5``, timed at SS with ideal clocks:

.. list-table::
   :header-rows: 1

   * - Mode
     - Worst (ps)
     - Total (ps)
   * - func, mbist, tap
     - -27.9
     - -1,611.2
   * - shift
     - +735.3
     - 0

Hold reads +5.6 ps. The worst endpoints are now spread over the front
and the emitter: an emitter lane's ``row_full`` (-27.9 ps), the
decoder's ``stage_1_high`` (-26.8 ps, the largest total, -1,317 ps),
``bundle_single_row`` (-23.9 ps), ``bundle_key`` (-16.4 ps), the
collapser's ``out_key`` (-13.2 ps) and the new ``bundle_long`` (-7.8 ps).
The floorplan and placement were made twice from one input; the placed
DEFs were byte-identical.

ECO rounds
==========

On this layout the ECO's fourth round found one slew miss whose driver
could not be upsized, ran the design repair, and its new buffers left
six misses, up to 403 ps against 320, on wires 50 um across the spine.
Commit ``61a7457`` allows six rounds; the fifth and sixth upsized those
drivers, and the stage ended with no slew miss and no router
violation. The flow's own extraction read setup +0.7 ps at SS with
every mode free (+8.1 ps in func alone) and hold +11.8 ps at FF::

    eco round 4: 6 slew or capacitance misses on the routed wires
    eco round 4: 0 drivers upsized
    eco round 5: 6 slew or capacitance misses on the routed wires
    eco round 5: 6 drivers upsized
    eco round 6: 1 slew or capacitance misses on the routed wires
    eco round 6: 1 drivers upsized
    final ss: setup 0.7 ps (tns 0.0), hold 26.1 ps (tns 0.0)
    final ff: setup 204.7 ps (tns 0.0), hold 11.8 ps (tns 0.0)

First whole run
===============

``signoff run signoff/neuquen_hje.toml -j 8 --record`` at ``61a7457``
took 42.5 minutes. Twenty-seven checks passed; drc and levels failed::

    FAIL  drc          3 of 4 items passed, 2480 s
            fail rule/M5.W.3: 40 of 'M5 horizontal width may not be an even integer multiple of its minimum width' at (151.28, 84.98) in neuquen_hje, ...
    FAIL  levels       0 of 1 items passed, 0 s
            fail table_partition: build/signoff/table_partition/report.json says PASS, but changed since: rtl/hje_key_decoder.sv, ...
    SIGNOFF FAIL neuquen_hje (not signed off): 27 passed; failed: drc, levels

The partition was signed again (run record table_partition 08). The
drc markers lay in one column at x = 151.28 um, one every 0.768 um: a
VDD strap on M7 that covers the west end of context memory 0's M4
supply pins only in part. There the grid's M4-to-M7 stack has five V4
cuts at the 78 nm pitch, and its M5 pad is 336 nm wide, 14 times M5's
24 nm width; the deck bars even multiples. The grid's other V4 arrays
have two, three or seven cuts (102, 180 and 492 nm).

An 80 nm cut pitch for the stacks through M5 gives no barred width at
any cut count, and was tried first. The new grid moved the placement
(53,349 placed instances against 53,353), and on its routes the ECO
ended with four slew misses, the worst 60 ps over; with scan flops
upsized as well and the late design repair kept to a 5% margin, one
miss of 16 ps remained, on a BUFx24 whose wire ran some 200 um round
the output buffer memory, where global routing had 9 wires for 7
tracks at the memory's west edge. That grid was not kept. Commit
``9665c93`` keeps the 78 nm grid and narrows each such via at the end
of the ECO stage to four cuts, a 258 nm pad (``pad_widths.tcl``; 44
vias). The rebuilt layout repeated that of ``61a7457`` round for round
(the same cells added and nets rerouted in all six rounds) and ended
with no slew miss and no router violation.

Second whole run
================

``signoff run signoff/neuquen_hje.toml -j 8 --record`` at ``9665c93``
took 51 minutes. Levels now passed, and drc failed again with the same
40 markers::

    FAIL  drc          3 of 4 items passed, 2896 s
            fail rule/M5.W.3: 40 of 'M5 horizontal width may not be an even integer multiple of its minimum width' at (151.28, 84.98) in neuquen_hje, ...
    SIGNOFF FAIL neuquen_hje (not signed off): 28 passed; failed: drc

The narrowed vias were in the GDS, but each stack also carries an M5
rectangle of the old array's width, which pdngen lays as a fill shape
(``DRCFILL``) beside the via::

    NEW M5 54 + SHAPE DRCFILL ( 151111 114960 ) ( 151447 114960 )

Commit ``cdd1c90`` narrows those 44 rectangles to the new pad as well,
and the stage stops if the two counts differ. In the supply nets' DEF
no M5 fill rectangle of a barred width is left (widths 102, 180, 258
and 492 nm), and the GDS at (151.28, 84.98) holds M5 shapes 258 nm wide
where the markers were.

Third whole run
===============

``signoff run signoff/neuquen_hje.toml -j 8 --record`` at ``cdd1c90``,
on the layout rebuilt there (the same six ECO rounds, 44 vias and 44
fill rectangles narrowed, no slew miss, no router violation), passed
every check in 56 minutes::

    PASS  routing      6 of 6 items passed, 1527 s
    PASS  ir           2 of 2 items passed, 1827 s
    PASS  gatesim      24 of 24 items passed, 2257 s
    PASS  clocks       32 of 32 items passed, 3246 s
    PASS  drc          3 of 3 items passed, 3265 s
    PASS  mutants      2 of 2 items passed, 3325 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS neuquen_hje: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The drc check ran the deck on 148 of the die's 736 windows, as in every
run; the supply nets hold no M5 fill of a barred width anywhere, which
the DEF shows, not the deck.

Its figures, written to ``runs/signoff.csv``, equal those of the first
and second runs, and are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack at SS, every mode
     - +17.7 ps
   * - Hold slack at FF
     - +11.4 ps
   * - Slew misses
     - none (worst 300.7 ps at SS against 319.9)
   * - Static drop at the workload, VDD / VSS
     - 1.43% / 1.70% (share 1.9%)
   * - Power at the workload (TT)
     - 187.5 mW
   * - Worst register clock slew at TT
     - 54.0 ps (limit 60)
   * - Port register skew, clk at SS
     - 20.4 ps from the mean (limit 45.5)
   * - Mutants caught, all and control
     - 26 of 30, 19 of 20
   * - Cells synthesized
     - 44,367

The project's own checks on the layout of ``cdd1c90`` all pass: SLVT
18.9% of the cells (cap 25%), no unknown control output after reset in
RTL or netlist, all 32 chains shift, flat timing +8.1 ps setup at SS in
func and tap, +24.4 ps in mbist, +408.5 ps in shift, and +7.9 ps hold at
FF, port register clock spread 31.5 ps, idle power 1.3% of full load,
IR at 1.25 times with both levels added 2.22% on VDD and 2.69% on VSS
(limit 3%), chains 349 or 350 flops long.

Commit ``cdf4dc6`` then restructured ``pad_widths.tcl`` (one walk over
the supply boxes, the pad's enclosure kept, a stop if a narrowed pad
would still be barred). The ECO stage rebuilt with it wrote a DEF
byte-identical to the signed one, so the GDS was not rewritten, and the
own checks above pass on it again.

Weaknesses left: the worst register clock slew at TT rose from 33.6 ps
(run 10) to 54.0 ps against 60; the top's horizontal routes across the
output buffer memories are short of tracks (9 wires for 7 at one
memory's west edge in the 80 nm trial), which is where the late ECO
rounds find their slew misses; the ECO needs up to six rounds to clear
them, and the flow's setup slack with every mode free is +0.7 ps.
