.. ======================================================================
.. table_partition_06_signoff.rst : pins on every second track, PASS
.. ======================================================================

=================================================
table_partition 06: pins on every second track
=================================================

The partition's pins stood on every M4 track of its east edge, 48 nm
apart. The top's router lands V4 cuts of 24 nm on them, which then stood
24 nm apart against the 34 nm cut spacing, and left cut-spacing markers
and shorts along each partition edge at the top (runs neuquen_hje 06
and 07). Commit ``f9b8d9b`` gives each pin two tracks. The 628 request
pins then need 60.3 um of the 106 um edge: they take the south 67 um,
and the 169 result pins the rest. A first try split the edge by pin
count (requests to 84 um), which put the north partitions' results
against the die's north edge, where the top's global route overflowed
beside the output pins (up to 147% of the tracks near the north spine);
it was not kept.

The layout was rebuilt from the floorplan. It routes clean, and the
flow's extraction reads setup +40.9 ps at SS and hold +8.9 ps at FF.
``signoff run signoff/table_partition.toml -j 4`` at ``f9b8d9b`` then
passed every check in 28 minutes::

    PASS  routing      6 of 6 items passed, 212 s
    PASS  electrical   19 of 19 items passed, 788 s
    PASS  slack        54 of 54 items passed, 789 s
    PASS  ir           2 of 2 items passed, 1202 s
    PASS  gatesim      24 of 24 items passed, 1589 s
    PASS  drc          3 of 3 items passed, 1593 s
    PASS  mutants      2 of 2 items passed, 1669 s
    SIGNOFF PASS table_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The run's figures are below, against run 05.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05 (``0b493db``)
     - Run 06 (``f9b8d9b``)
   * - Setup slack at SS
     - +64.1 ps
     - +52.9 ps
   * - Hold slack at FF
     - +7.0 ps
     - +8.2 ps
   * - Static drop, worst rail
     - 0.47%
     - 0.47% (VSS; VDD 0.35%)
   * - Utilization
     - 57.1%
     - 57.0%
   * - Power at the workload
     - 35.9 mW
     - 36.0 mW

The run was made without ``--record``, so its figures are not in
``runs/signoff.csv``; they are read from its report. The utilization
still misses the specification's 52% (pending row
``table_partition_utilisation``).
