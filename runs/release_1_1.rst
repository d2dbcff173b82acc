.. ======================================================================
.. release_1_1.rst : clean rebuild and sign-off of release 1.1
.. ======================================================================

=============================================
Release 1.1: clean rebuild and sign-off
=============================================

Release 1.1 is commit ``7b025f6``. Its RTL and bench are those of
release 1.0.1. It adds spare cell groups and decoupling cells to both
levels and keeps release 1.0's outlines, pins, grid, macro places and
bump array. The flow changes behind it are:

- ``ffabc2e``: spare groups after global placement, decaps before the
  first detailed route, FILLER-only removal in the top's repair, spare
  groups outlined in the layout pictures;
- ``82e23ba``: the spare distance and decap checks, the clock gates'
  60 ps slew bar, the top's abstract with its pins' stubs joined, and
  the integration notes on the clock crossings;
- ``40c8190``: a copy of each leaf clock gate beyond the output buffer
  banks (run record neuquen_hje 14);
- ``9937904``: release 1.0's spine width and pins at the top.

The development runs of these layouts are recorded in table_partition
11 and neuquen_hje 14, whose whole sign-off runs with ``--record`` wrote
``runs/signoff.csv``.

The run
=======

A clone of ``7b025f6`` was made, with ``build`` a link to an empty
folder, and the command was::

    make signoff SIGNOFF_FLAGS='--release'

It started at 03:52:32 UTC and ended at 05:12:27 UTC, 1 hour 20
minutes. CI ran beside it for its first 13 minutes, at a lower
priority. The verdicts and the closing line read::

    SIGNOFF PASS table_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own checks of table_partition: 15 passed, 0 failed
    SIGNOFF PASS neuquen_hje: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    own checks of neuquen_hje: 23 passed, 0 failed
    signoff: 6 steps passed, 0 failed

The release bars were applied, so nothing was open. The record check
compared the run's main figures with ``runs/signoff.csv`` in 18 items
at the partition and 19 at the top, and each was within its tolerance.
Both levels' final DEF files are byte for byte those of the development
runs, and their hashes are those of ``flow/neuquen_hje/release_1_1.sha256``.

Figures
=======

The main figures against release 1.0.1 are given in the table below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition 1.0.1
     - Partition 1.1
     - Top 1.0.1
     - Top 1.1
   * - Setup at SS, worst mode (ps)
     - +63.3
     - +58.4
     - +47.3
     - +27.5
   * - Hold at FF (ps)
     - +8.9
     - +8.2
     - +11.7
     - +11.7
   * - Register clock slew at TT (ps, bar 60)
     - 45.5
     - 53.6
     - 40.5
     - 47.4
   * - Clock gate CLK slew at TT (ps, bar 60)
     - 29.1
     - 28.3
     - 43.6
     - 47.1
   * - Utilization of the core (floorplan check)
     - 52.0%
     - 52.6%
     -
     -
   * - Flat setup at SS in func, hold at FF (ps)
     - +43.3, +9.3
     - +41.9, +8.6
     - +38.5, +9.6
     - +32.9, +8.6
   * - IR at 1.25 times, both levels, VDD and VSS
     -
     -
     - 1.88%, 2.30%
     - 1.88%, 2.29%
   * - Idle against full load
     -
     -
     - 1.2%
     - 1.6%
   * - SLVT share of the top's logic cells
     -
     -
     - 16.3%
     - 16.8%
   * - Spare groups, farthest cell (bar 20 um)
     -
     - 21, 17.87 um
     -
     - 48, 17.94 um
   * - Decaps in the final layout
     -
     - 11,779
     -
     - 13,207

The top's setup slack fell by 20 ps. Its worst path at SS now runs from
the ``m_axis_tready`` input to the enable of a synthesis clock gate
(``clockgate$_27``), in func, mbist and tap alike. The partition's worst
register clock slew is at the clock pin of a spare flop
(``spare_16_flop_0``). The top's synthesis reads the partition's new
timing view and came out with 44,048 cells against 43,967.

Not run
=======

CI, the README's test command, ran on a clean clone of ``7b025f6`` with
an empty HOME and only PATH, FLOW_HOME, PDK_ROOT and CI_CORES=4 set, at
a lower priority beside the run above, and passed 9 of 9 checks in 13
minutes (03:52:47 to 04:05:42 UTC). The drc check read sample windows
of the GDS, as before (36 of 144 in the partition, 160 of 800 at the
top). The release 1.2 configurations were not part of this run.
