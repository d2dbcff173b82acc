.. ======================================================================
.. release_1_0_1.rst : clean rebuild and sign-off of release 1.0.1
.. ======================================================================

=============================================
Release 1.0.1: clean rebuild and sign-off
=============================================

Release 1.0.1 is commit ``90877dd``. Its RTL, constraints and flow are
those of release 1.0 (``e53bc26``, which holds the design files of
``e8f5dca``). The commits between them change tests and checks only:

- ``4652912``: the bench's MBIST run-length window and a rising
  coupling fault in the memory models (run record table_partition 10);
- ``e96ae12``: the bench's fault plusargs read by one function and its
  timed MBIST polls made by one task, with the same behaviour;
- ``e07fcb1``: the routed-netlist MBIST simulations with a stuck bit in
  each of the 20 macros alone, in place of one macro of each kind;
- ``90877dd``: a report of the clock gates' clock pin slew at TT among
  each level's own checks.

Since the whole sign-off had not been run on the changed bench, both
levels were rebuilt and signed off again from a clean checkout.

The run
=======

A clone of ``90877dd`` was made, with ``build`` a link to an empty
folder, and the command was::

    make signoff SIGNOFF_FLAGS='--release'

It started at 17:33:56 UTC and ended at 19:45:02 UTC, 2 hours 11
minutes. Nothing else ran beside it but short timing sessions of a few
seconds. By the files' times, the partition went from synthesis to GDS
in one minute, its sign-off run ended at 18:02 and its own checks at
18:03; the top went from synthesis (18:03) to GDS by 18:09, its
sign-off run ended at 19:19 (the clocks and drc checks the longest of
it), and its own checks took the last 26 minutes. The verdicts and the closing line read::

    SIGNOFF PASS table_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own checks of table_partition: 10 passed, 0 failed
    SIGNOFF PASS neuquen_hje: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    own checks of neuquen_hje: 21 passed, 0 failed
    signoff: 6 steps passed, 0 failed

The release bars were applied, so nothing was open. The record check
compared the run's main figures with ``runs/signoff.csv`` (written by
the first release 1.0 run), in 18 items at the partition and 19 at the
top, and each was within its tolerance. ``antenna`` is
not applicable to the kit, ``frozen`` and ``faults`` are not
configured, and ``rebuilt`` has no committed view to compare.

Comparison
==========

Both levels' final DEF files are byte for byte those of the release
1.0 run at ``e53bc26`` (and so of the run at ``e8f5dca``). The sign-off
figures are the same:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0, ``e53bc26``
     - Release 1.0.1, ``90877dd``
   * - Partition setup at SS / hold at FF
     - +63.3 / +8.9 ps
     - +63.3 / +8.9 ps
   * - Top setup at SS in func and tap / mbist / shift
     - +47.3 / +67.0 / +293.5 ps
     - +47.3 / +67.0 / +293.5 ps
   * - Top hold at FF
     - +11.7 ps
     - +11.7 ps
   * - IR, partition VDD / VSS
     - 0.19% / 0.26%
     - 0.19% / 0.26%
   * - IR, top VDD / VSS
     - 1.31% / 1.58%
     - 1.31% / 1.58%
   * - Register clock slew at TT, partition / top (sign-off clocks check)
     - 45.5 / 40.5 ps
     - 45.5 / 40.5 ps
   * - Mutants, partition
     - 27 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - Mutants, top
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - Bench cycles, first match
     - 10,282, 19 cycles
     - 10,282, 19 cycles

The partition's two more caught mutants are those of ``4652912`` (run
record table_partition 10); its one survivor, 24, is the start
condition that clears the MBIST fail flags, which the core reset before
every run clears as well. The top's survivors are 15, 16 and control
mutant 100, with the reasons of the release 1.0 record.

The project's checks gave the same figures as in the release 1.0 runs:
SLVT 0.0% and 16.3%, 8 of 8 and 32 of 32 chains shift, flat timing at
the top +38.5 ps (func and tap), +53.1 ps (mbist), +313.4 ps (shift) of
setup at SS and +9.6 ps of hold at FF, port register clock spread 15.8
and 34.4 ps, idle power 1.2% (0.873 mW against 71.730 mW of standard
cells), and IR at 1.25 times with both levels 1.88% VDD and 2.30% VSS.

Final-netlist MBIST simulations
===============================

The simulator (``tools/README.rst``) ran MBIST_RUN through the TAP on
the routed netlists of this build, the partition's inside the top's,
with zero-delay cell models and no delays annotated. The 24 runs are
one without a fault, one for each of the 20 macros with a stuck bit in
that macro alone, a coupling fault in bank 3 of partition 1 that only
the descending March elements find, a rising coupling fault in context
memory 0 that only the first ascending read finds, and a stuck bit in
bank 0 of every partition. Each run set exactly the fail bits of its
faulty macros, by the fail bit map of the interface specification,
section 8.3::

    PASS mbist_fail_flags                   flags 80000, expected 80000
    PASS mbist_fail_flags                   flags 10000, expected 10000
    PASS mbist_fail_flags                   flags 00080, expected 00080
    PASS mbist_fail_flags                   flags 01111, expected 01111
    CHECK PASS sim_mbist_netlist 24/24_runs
    CHECK PASS netlist_sim_tap 28/28_results

The MBIST fault target, run bank_2_1 expecting the fail bit of bank 2,
failed on the flags alone, as it must.

Clock gate slew
===============

``checks/gate_clock_slew.tcl`` reads a level at TT with its TT
parasitics (the top with the partition's TT view) and prints the worst
slew at the CLK pins of its clock gates. It is a report with no bar:
it fails only when it cannot measure, as it did with a missing SPEF::

    gate rise   29.1 ps at TT, worst of 1 clock gates: u_clock_gate.u_icg/CLK
    REPORT PASS gate_clock_slew_table_partition gates_1_worst_29.1_ps
    gate rise   43.6 ps at TT, worst of 759 clock gates: clockgate$_552/CLK
    REPORT PASS gate_clock_slew_neuquen_hje gates_759_worst_43.6_ps

The figure of about 82 ps that the README gave before was an estimate on
the layout of run 12, not a measurement of the release layout.

Not run
=======

CI, the README's test command, ran on a clean clone of ``9ba62b2`` (the
commit that adds this record) with an empty HOME and only PATH,
FLOW_HOME and PDK_ROOT set, after the run above had ended, and passed 9
of 9 checks in 17 minutes (19:49:33 to 20:06:45 UTC). The drc check
read sample windows of the GDS, as before (36 of 144 in the partition,
160 of 800 at the top).
