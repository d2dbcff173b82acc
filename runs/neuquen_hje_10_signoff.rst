.. ======================================================================
.. neuquen_hje_10_signoff.rst : whole sign-off of the top, final layout
.. ======================================================================

=============================================
neuquen_hje 10: whole sign-off, final layout
=============================================

The layout signed here was made at ``1d3aff5`` with the partition of
``d0ac516`` (pins 0.2 um long) and the ECO in rounds of ``af0a21a``. Its
die is 319.194 x 222.21 um. The flow's own extraction read setup
+1.8 ps at SS and hold +13.2 ps at FF, the router left no violation,
and the ECO's first round left no slew miss::

    eco round 1: 394 cells added, 104 nets to route again
    eco round 2: 0 slew or capacitance misses on the routed wires
    final ss: setup 1.8 ps (tns 0.0), hold 30.6 ps (tns 0.0)
    final ff: setup 200.9 ps (tns 0.0), hold 13.2 ps (tns 0.0)

First run
=========

``signoff run signoff/neuquen_hje.toml -j 8 --record`` at ``1d3aff5``
took 53 minutes. Twenty-eight checks passed and routing failed::

    PASS  electrical   25 of 25 items passed, 963 s
    PASS  slack        84 of 84 items passed, 968 s
    FAIL  routing      5 of 6 items passed, 1849 s
            fail rules/Lef58EolKeepOut/M4: 16 in .../routing/violations.txt: _011928_ and inst:u_partition_0 at 117.791 93.552 um, ...
    PASS  ir           2 of 2 items passed, 1942 s
    PASS  gatesim      24 of 24 items passed, 2016 s
    PASS  drc          3 of 3 items passed, 2950 s
    PASS  mutants      2 of 2 items passed, 3072 s
    PASS  clocks       32 of 32 items passed, 3120 s
    SIGNOFF FAIL neuquen_hje (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, rebuilt, faults, record

The 0.2 um pins had moved the markers, not removed them. Each now lay
between a pin's inner end and an obstruction of the partition's
abstract that abuts it on the same track: the pin net's own wire or via
enclosure leaving the pin, which the abstract writes as an obstruction,
so that it stands in the pin's end-of-line keep-out. The merged GDS has
no such marker (drc passes). Commit ``63b3b99`` moves those abutting M4
pieces from the obstructions to their pins when the abstract is
written (4 stubs on 4 pins); the partition's GDS does not change, and
its sign-off of run table_partition 07 stands.

The figures of this run are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack at SS, every mode
     - +13.3 ps
   * - Hold slack at FF
     - +11.8 ps
   * - Slew misses
     - none (worst 282.7 ps at SS against 320)
   * - Static drop at the workload, VDD / VSS
     - 1.39% / 1.70% (share 1.9%)
   * - Power at the workload (TT)
     - 187.6 mW
   * - Worst register clock slew at TT
     - 33.6 ps (limit 60)
   * - Port register skew, clk at SS
     - 22.2 ps from the mean (limit 45.5)
   * - Mutants caught, all and control
     - 26 of 30, 19 of 20
   * - Cells synthesized, placed
     - 44,460, 56,465

Second run
==========

``signoff run signoff/neuquen_hje.toml -j 8 --record`` at ``63b3b99``,
on the same layout with the new abstract, passed every check in 55
minutes::

    PASS  lvs          7 of 7 items passed, 833 s
    PASS  electrical   25 of 25 items passed, 1284 s
    PASS  slack        84 of 84 items passed, 1290 s
    PASS  ir           2 of 2 items passed, 1426 s
    PASS  routing      6 of 6 items passed, 1834 s
    PASS  gatesim      24 of 24 items passed, 1853 s
    PASS  drc          3 of 3 items passed, 2901 s
    PASS  mutants      2 of 2 items passed, 3030 s
    PASS  clocks       32 of 32 items passed, 3278 s
    PASS  sdc          39 of 39 items passed, 3279 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS neuquen_hje: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures, written to ``runs/signoff.csv``, equal those of the first
run above (setup +13.3 ps, hold +11.8 ps, 187.6 mW). The project's own
checks on this layout all pass: SLVT 23.9% of the cells (cap 25%), no
unknown control output after reset, all 32 chains shift, flat timing
+1.8 ps setup at SS and +9.7 ps hold at FF in func, mbist and tap, idle
power 1.4% of full load, IR at 1.25 times with both levels added 2.17%
on VDD and 2.69% on VSS (limit 3%), port register clock spread 38.9 ps.

Weaknesses left: the flat setup slack is thin (+1.8 ps) and SLVT cells
stand close to their cap; the memory grid's via arrays can give an M5
pad of a barred width on another outline (run record 09); the placed
slack of this placement misses the project's -45 ps by 1.5 ps.
