.. ======================================================================
.. table_partition_08_signoff.rst : same layout, signed again; rebuilt
.. ======================================================================

=================================================
table_partition 08: signed again, rebuilt afresh
=================================================

Commit ``4ae6cd5`` changed three RTL files of the top's front end
(``hje_key_decoder.sv``, ``hje_run_collapser.sv``, ``hje_front.sv``).
None is part of the partition, but the partition's sign-off report
lists every RTL file of the design among its inputs, so the top's
``levels`` check read it as stale::

    FAIL  levels       0 of 1 items passed, 0 s
            fail table_partition: build/signoff/table_partition/report.json says PASS, but changed since: rtl/hje_key_decoder.sv, rtl/hje_run_collapser.sv, rtl/hje_front.sv

``signoff run signoff/table_partition.toml -j 8 --record`` at
``61a7457``, on the layout of run 07, passed every check in 15 minutes::

    PASS  coverage     3 of 3 items passed, 745 s
    PASS  clocks       15 of 15 items passed, 815 s
    PASS  drc          3 of 3 items passed, 845 s
    PASS  ir           2 of 2 items passed, 897 s
    PASS  mutants      2 of 2 items passed, 900 s
    SIGNOFF PASS table_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures equal those of run 07: setup +65.8 ps at SS, hold +8.1 ps
at FF, static drop 0.35% on VDD and 0.45% on VSS, 35.9 mW, 19,160
cells synthesized.

Rebuilt from a clean checkout
=============================

The signed layout was made in a build folder named on make's command
line. To show that the committed files make it again, a clean checkout
of ``eb10bdf`` ran ``make BUILD=<empty folder> layout-table_partition``,
from synthesis to the hand-off views, in 75 seconds of wall time with
the thread count pinned at 8. Its outputs were compared with those of
the signed build:

.. list-table::
   :header-rows: 1

   * - Output
     - Result
   * - ``synth.v``, ``final.def``
     - byte-identical
   * - ``views/table_partition.lef`` and the SS, TT and FF views
     - byte-identical
   * - ``final.gds``
     - no difference in any cell, layer or shape (KLayout's layout
       compare); the bytes differ only in the stream header's date

The top's layout repeats in the same way: its floorplan and placement
were made twice from one input, and the placed DEFs were
byte-identical (run record neuquen_hje 11).
