.. ======================================================================
.. release_1_0.rst : clean rebuild and sign-off of release 1.0
.. ======================================================================

===========================================
Release 1.0: clean rebuild and sign-off
===========================================

Both levels were rebuilt from a clean checkout with an empty build
folder, from synthesis to GDS, and signed off in one run of
``make signoff``. This record gives the run, its verdicts, the
comparison with the development build and the README, the final-netlist
test simulations, the IR and idle figures and the hand-off read-back.

The run
=======

A clone of commit ``e8f5dca`` was made, with ``build`` a link to an
empty folder, and the command was::

    make signoff SIGNOFF_FLAGS='--record'

It started at 12:15:53 UTC and ended at 14:29:35 UTC, 2 hours 14
minutes. The partition's layout, its sign-off run and its own checks
took about 30 minutes, the top's layout about 2 minutes, its sign-off
run 76 minutes (to 14:03, the clocks check the longest of it) and its
own checks 26 minutes. For the first 20 minutes a sign-off
run limited to slack, electrical and clocks of the development build
ran beside it, and from 12:53 to 13:05 the CI run below. The last lines
of each level's sign-off and the closing line read::

    SIGNOFF PASS table_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own checks of table_partition: 9 passed, 0 failed
    SIGNOFF PASS neuquen_hje: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    own checks of neuquen_hje: 20 passed, 0 failed
    signoff: 6 steps passed, 0 failed

``record`` is not applicable because the run was made with
``--record``, which wrote ``runs/signoff.csv`` from its figures. That
file was committed after the run. ``antenna`` is not applicable to the
kit, ``frozen`` and ``faults`` are not configured, and ``rebuilt`` has
no committed view to compare.

A first clean run, of commit ``27eb0d8``, gave SIGNOFF PASS for the
partition with its own checks 9 of 9, and was stopped in the top's
sign-off run once ``e8f5dca`` had changed the top's placement (run
record neuquen_hje 13). The partition's inputs are the same at both
commits, and its figures in the two runs agree.

CI, the README's test command, ran on a clean clone of ``b044211`` (the
same design files) with an empty HOME and only PATH, FLOW_HOME and
PDK_ROOT set, and passed 9 of 9 checks in 12 minutes.

Comparison
==========

The top's final DEF of the release build is byte for byte that of the
development build of run 13, made at the same commit with the partition
of the first clean run. The figures of both builds are given in the
table below. The README's figures before this release were those of
run 12 (``b2a353b``); run 13 explains each change.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12, ``b2a353b``
     - Development build, ``e8f5dca``
     - Release build, ``e8f5dca``
   * - Top sign-off setup at SS / hold at FF
     - not run as a whole
     - +47.3 / +11.7 ps (slack, electrical and clocks only)
     - +47.3 / +11.7 ps
   * - Top flow setup at SS, func / mbist
     - +20.4 ps / not recorded
     - +38.5 / +55.6 ps
     - +38.5 / +55.6 ps
   * - Placed slack at SS, ideal clocks
     - -51.4 ps
     - +16.9 ps
     - not written by ``make signoff``; same placement
   * - SLVT share at the top
     - 17.2%
     - 16.3%
     - 16.3%
   * - Flat setup at SS, func / mbist / tap
     - not recorded / +40.7 / +29.9 ps
     - +38.5 / +53.1 / +38.5 ps
     - +38.5 / +53.1 / +38.5 ps
   * - Port register clock spread at the top
     - 18.4 ps
     - 34.4 ps
     - 34.4 ps
   * - Partition sign-off setup at SS / hold at FF
     - +43.5 / +9.6 ps (flow)
     - 
     - +63.3 / +8.9 ps
   * - Die
     - 312.066 x 241.92 um
     - 312.066 x 241.92 um
     - 312.066 x 241.92 um

The placed slack is written by ``make place-neuquen_hje``, which
``make signoff`` does not run. Its figure is that of the development
build, whose placement the release build repeats.

Final-netlist test simulations
==============================

The simulations ran in the project's simulator (``tools/README.rst``) on
the routed netlists of the release build: the partition's
(``build/table_partition/views/final.v``) inside the top's
(``build/checks/neuquen_hje/final.v``). The cells are zero-delay models
read from the kit's Liberty files, with the project's model of the
clock gate, and no delays were annotated. The memories are the
project's behavioural models with their fault plusargs.

Scan. The partition's 8 chains shift alone on its netlist, and the
top's 32 chains through both netlists, at the shift clock, with the
lengths of each level's chain definition file::

    CHECK PASS scan_shift_table_partition 8/8_chains
    PASS chain  0   1062 flops  inverted 0     65 bits checked     0 wrong     0 unknown
    PASS chain 31   1061 flops  inverted 1     66 bits checked     0 wrong     0 unknown
    CHECK PASS scan_shift_neuquen_hje 32/32_chains

MBIST. Six runs of MBIST_RUN through the TAP: fault-free, a stuck bit
in bank 1 of partition 2, in context memory 1 and in output buffer bank
0, a coupling fault in bank 3 of partition 1, and a stuck bit in bank 0
of every partition. Each run set exactly the fail bits of its faulty
macros::

    PASS mbist_done                         done 1 after 4 polls, 4594 cycles after the instruction
    PASS mbist_fail_flags                   flags 40000, expected 40000
    PASS mbist_fail_flags                   flags 01111, expected 01111
    CHECK PASS sim_mbist_netlist 6/6_runs

The 4,594 cycles count from the instruction to the fourth poll that
read done, so they include the drain, the quiet spell and the polling
interval, beside the 2,560 cycles of the run itself.

TAP. IDCODE after ``trst_n`` and after a TAP reset by ``tms``, BYPASS,
SCAN_MODE and MBIST_RUN each seen at the ports, and the return to
functional mode with the core reset, followed by traffic that passes
the bench's checks::

    PASS idcode_after_trst                  read 14a45001, expected 14a45001
    PASS scan_mode_chains                   0 of 32 chains shift wrongly
    PASS traffic_after_mbist                3 of 3 packets, 144 of 144 pairs, 0 errors, 149 cycles
    CHECK PASS netlist_sim_tap 28/28_results

Each kind of check failed once on a bad input in the same run: the
partition's chain definition with chain 3 one flop too long, an MBIST
run that expects the fail bit of another bank, and a TAP run that
expects an IDCODE of another version.

IR and idle power
=================

The sign-off IR check of each level and the project's check at 1.25
times gave the figures below, on the bench's workload of 9,347 ns. They
are estimates, since the SRAM models are typical only::

    rail  partition  top     sum     x1.25   limit
    VDD     0.19%    1.31%    1.50%    1.88%  3.0%
    VSS     0.26%    1.58%    1.84%    2.30%  3.0%
    CHECK PASS ir_scaled 2.30%

The idle-power check, on ``tests/idle_power_tb.sv`` with the netlists
of both levels and their parasitics at TT, read::

    full load     71.730 mW standard cells, 67.639 mW macros
    idle          0.873 mW standard cells, 2.578 mW macros
    idle / full   1.2% (limit 15%)

Hand-off read-back
==================

``make handoff-readback`` passed on the views of the release build, and
``make handoff-readback-fault`` failed each of its five broken copies.
The top's views timed at +38.5 ps of setup at SS and +11.9 ps of hold at
FF in func, the partition's at +43.9 and +8.7 ps. The integration notes,
section 5.3, give every corner.

Mutant survivors
================

The sign-off mutant runs caught 28 of 30 mutants and 19 of 20 control
mutants at the top, and 27 of 30 and 20 of 20 in the partition. The
survivors are listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Mutant
     - Change
     - Reason it survives
   * - top 15
     - a winner bit of a tag-free round-robin arbiter stuck at 0
     - the order of tag-free requests is not specified, and no bound on
       a request's wait is given that the bench could check
   * - top 16
     - ``|req_wake`` stuck at 0 in the dispatch busy term
     - the ports behave the same without the term in every bench run,
       so the change is one of power only
   * - top 100 (control)
     - one of two marker-end flags stuck at 0
     - in every case the bench drives, both flags carry the same
       marker, so the other flag gives the same end; no port shows the
       difference
   * - partition 19, 20, 24
     - the MBIST engine's last-element compare, single-operation term
       and start condition of the fail flag
     - not caught by the partition bench of the release; commit
       ``4652912``, after the release, catches 19 and 20, and 24 stays
       because every run starts after a core reset (run record
       table_partition 10)

The release run
===============

Release 1.0 is commit ``e53bc26``, which adds the records of the run
above to ``e8f5dca``. A second clone, of ``e53bc26``, with ``build`` a
link to an empty folder, ran::

    make signoff SIGNOFF_FLAGS='--release'

from 14:31:35 UTC to 16:53:02 UTC (2 hours 21 minutes). The CI run of commit
``4652912`` ran beside it from 15:45 to 16:06, and sign-off runs limited
to design, bench, coverage and mutants from 15:06 to 15:41. The sign-off
verdicts under the release bars read::

    SIGNOFF PASS table_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS neuquen_hje: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    own checks of table_partition: 9 passed, 0 failed
    own checks of neuquen_hje: 20 passed, 0 failed
    signoff: 6 steps passed, 0 failed

The record check compared the run's main figures with
``runs/signoff.csv`` as committed from the first run, 18 figures of the
partition and 19 of the top, and every one was within its tolerance.
Both levels' final DEF files are byte for byte those of the first run,
and the top's sign-off setup and hold slack (+47.3 and +11.7 ps), IR
drop (1.578%) and mutant scores are the same.

After the release
=================

Commit ``4652912`` adds a run-length window and a rising coupling fault
to the MBIST tests of the bench (run record table_partition 10). It
changes the bench, the memory models and their specification, and no
RTL, constraint or flow file. Sign-off runs limited to design, bench,
coverage and mutants passed on it at both levels, and CI passed in 20
minutes. The whole sign-off, with its gate-level runs of the new bench,
was not repeated on it.

Not run
=======

The benches
generate their own stimuli, so the project has no test input files in
``tests/cases`` or ``tests/fixtures``. The register clock slew at TT
was measured on this layout by sign-off's clocks check, 45.5 ps in the
partition and 40.5 ps at the top against 60 ps; this record said at
first that it was not measured, which was wrong (release 1.0.1 record).
