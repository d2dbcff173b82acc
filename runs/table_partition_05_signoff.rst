.. ======================================================================
.. table_partition_05_signoff.rst : whole sign-off after the check fixes
.. ======================================================================

=============================================
table_partition 05: whole sign-off, PASS
=============================================

After run 04, gate simulation of the routed partition failed only in
the tap run, on checks in the RTL around the partition: shifting the
partition's chains sends chain bits on ``req_credit`` and ``rsp_valid``,
which the specification allows, since leaving SCAN_MODE resets the core.
Commits ``5125de3`` and ``0b493db`` moved those checks to the levels
that see scan mode and stopped them there until the next reset; the
partition's netlist and layout did not change (its synthesis is byte
for byte the same).

``signoff run signoff/table_partition.toml -j 6 --record`` at
``0b493db`` then passed every check in 26 minutes. Its closing lines
are below.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 35 s
    PASS  size         2 of 2 items passed, 42 s
    PASS  structure    7 of 7 items passed, 44 s
    PASS  design       14 of 14 items passed, 86 s
    PASS  lvs          7 of 7 items passed, 157 s
    PASS  grid         7 of 7 items passed, 170 s
    PASS  crossings    4 of 4 items passed, 186 s
    PASS  equiv        6 of 6 items passed, 424 s
    PASS  rtl          6 of 6 items passed, 427 s
    PASS  parasitics   3 of 3 items passed, 562 s
    PASS  electrical   19 of 19 items passed, 563 s
    PASS  corners      14 of 14 items passed, 563 s
    PASS  slack        54 of 54 items passed, 563 s
    PASS  routing      6 of 6 items passed, 584 s
    PASS  macros       7 of 7 items passed, 584 s
    PASS  power        3 of 3 items passed, 708 s
    PASS  coverage     3 of 3 items passed, 782 s
    PASS  bench        15 of 15 items passed, 782 s
    PASS  ir           2 of 2 items passed, 912 s
    PASS  drc          3 of 3 items passed, 1022 s
    PASS  gatesim      24 of 24 items passed, 1030 s
    PASS  mutants      2 of 2 items passed, 1096 s
    PASS  exceptions   3 of 3 items passed, 1351 s
    PASS  constrained  26 of 26 items passed, 1351 s
    PASS  clocks       15 of 15 items passed, 1351 s
    PASS  sdc          29 of 29 items passed, 1353 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS table_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The figures went into ``runs/signoff.csv``. Setup slack is +64.1 ps at
SS and hold slack +7.0 ps at FF; the static drop is 0.47% of the
supply against the partition's share of 0.5%.
