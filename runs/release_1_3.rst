.. ======================================================================
.. release_1_3.rst : repairs after release 1.2, new layout and sign-off
.. ======================================================================

==================================================
Release 1.3: repairs, new layout and sign-off
==================================================

Release 1.3 carries the function of release 1.2 and repairs three
faults that releases 1.1 and 1.2 share, each shown on legal input at
the ports (design review, section 2, rows D1 to D3). The repairs need
new logic and two new flops, more than the spare cells hold, so both
levels are laid out again on release 1.1's outlines, pins, grid, macro
places and bump array. The commits behind it are:

- ``cd23948``: the release 1.2 change folded into ``rtl/``, ``tb/`` and
  ``tests/`` as the patches in ``eco/`` give it, and ``make signoff``
  reduced to one release;
- ``f707e50``: the three repairs, the SDC bound on the request hold
  flops, the crossing entries and the floorplan check's list of
  unscanned flops;
- ``fc0f252`` and ``8033ac0``: the CI placed check counts every port,
  pin and clock that the constraint check lists, and
  ``ci-constraints-fault`` shows it failing (row D4);
- ``b288d21``, ``506188e`` and ``3364592``: the testbench cases;
- ``bd9864e``: the reason of the request hold's bound moved above the
  command, and the development sign-off record.

Cause and repair
================

Lost run-length row (D1). The end marker of a packet takes lane 7 of
the collapser's last step. The test of whether lane 7 already carries
an insert covered only the second lane pair of a three- or four-row
pair, so a two-row pair whose rows fell on lanes 6 and 7 lost its second
row to the marker. The test now takes lane 7's own insert condition.

MBIST drain (D2). The controller waited for a quiet spell in which the
front and the emission branch were idle. An open probe run holds its
tag, and the emitter re-reads its context word until the run grows or
closes; a key decoder that holds a beat for the rest of a split item
stays busy. Only more input finishes either, and the MBIST hold keeps
it out. The quiet spell now reads settled flags that leave those two
out, and the emitter makes no context reads while the memories are
under BIST.

Core reset on leaving a test mode (D3). The TAP kept one flag for both
test modes, so a move from SCAN_MODE to MBIST_RUN or back requested no
reset. After ``trst_n`` the request lasted from its fall to the next
rising ``tck`` edge, which can be picoseconds. The TAP now records each
mode, and the request sets two flops with an asynchronous set ahead of
the reset synchronizer, which clear one a cycle on ``clk`` after it
ends.

Testbench cases
===============

The new cases stand in three of the bench's twelve runs. Each was run
in the simulator on the RTL of ``cd23948`` (release 1.2) and of
``f707e50``, with the bench of ``3364592``. The table below gives the
verdicts.

.. list-table::
   :header-rows: 1

   * - Run
     - Cases
     - Release 1.2 RTL
     - Release 1.3 RTL
   * - ``test=formats``
     - ``run_length_tail_*``, 7 length patterns
     - 7 FAIL
     - 7 PASS
   * - ``test=tap``
     - ``mbist_in_probe_packet``, ``mbist_in_build_packet``
     - 2 FAIL
     - 2 PASS
   * - ``test=resets``
     - ``scan_mode_to_mbist_run``, ``mbist_run_to_scan_mode``,
       ``trst_after_mbist_table``, ``trst_after_mbist_config``
     - 4 FAIL
     - 4 PASS

Lines from the runs on the release 1.2 RTL::

    ERROR cycle 11825: packet 131: tlast with 1 of 7 pairs missing
    ERROR cycle 34963: MBIST not done 2900 cycles and two tck periods after MBIST_RUN inside a packet
    ERROR cycle 4879: m_axis_tvalid still high 40 cycles after the instruction scan from 4 to 5
    ERROR cycle 12315: packet 261: pair (probe 00000000, build 00000000) not expected
    ERROR cycle 17642: packet 262: tuser 10, expected 00

Development runs
================

The partition's layout came out byte for byte as release 1.1's, and
its whole sign-off with ``--record`` passed 28 checks with its recorded
figures unchanged. The top's flow gave +14.4 ps setup at SS and +12.0
ps hold at FF in its own extraction. Its whole sign-off with
``--record`` passed 28 checks and failed one, exceptions::

    FAIL  exceptions   2 of 3 items passed, 4917 s
          fail reasons: 1 of 22 exceptions have no reason (a comment of three
          words or more right above or after it, or -comment): set_max_delay at
          constraints/neuquen_hje_common.sdc:48

The comment stood above the pin query, not above the command, and
``bd9864e`` moved it. Nothing else changed, and the figures of that run
stand in ``runs/signoff.csv``.

The run
=======

A clone of ``bd9864e`` was made in a folder of its own, with ``build``
a link to an empty folder, and the command was::

    make signoff SIGNOFF_FLAGS='--release'

It started at 04:38:31 UTC and ended at 07:56:57 UTC, 3 hours 18
minutes. The verdicts and the closing
line read::

    SIGNOFF PASS table_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    own checks of table_partition: 15 passed, 0 failed
    SIGNOFF PASS neuquen_hje: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    own checks of neuquen_hje: 23 passed, 0 failed
    signoff: 6 steps passed, 0 failed

The release bars were applied, so nothing was open. The record check
compared the run's main figures with ``runs/signoff.csv`` in 18 items
at the partition and 19 at the top, and each was within its tolerance.
The clone's folder had no lock folder beside it when the partition was
signed off, so the partition's lock check was not applicable in that
run. The lock was linked beside the clone before the top's run, whose
lock check passed 2 of 2 items, and a run of the partition's lock check
alone on the same checkout (``--only lock``) passed 2 of 2. Both levels'
final DEF files are byte for byte those of the development builds.

Figures
=======

The main figures against release 1.1 are given in the table below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top 1.1
     - Top 1.3
   * - Setup at SS, worst mode (ps)
     - +27.5
     - +22.5 (func and tap), +30.1 (mbist), +314.4 (shift)
   * - Hold at FF (ps)
     - +11.7
     - +11.5
   * - Placed slack at SS, ideal clocks, func (ps)
     - -25.6
     - -13.2
   * - Synthesized cells
     - 44,048
     - 44,009
   * - Register clock slew at TT (ps, bar 60)
     - 47.4
     - 34.4
   * - Clock gate CLK slew at TT (ps, bar 60)
     - 47.1
     - 55.4
   * - Flat setup at SS in func, hold at FF (ps)
     - +32.9, +8.6
     - +15.0, +8.6
   * - IR at 1.25 times, both levels, VDD and VSS
     - 1.88%, 2.29%
     - 1.88%, 2.29%
   * - Idle against full load
     - 1.6%
     - 1.7%
   * - SLVT share of the top's logic cells
     - 16.8%
     - 10.1%
   * - Mutants caught, all and control
     - 28 of 30, 19 of 20
     - 27 of 30, 19 of 20

The partition's layout is release 1.1's, so its figures are those of
release 1.1 (setup +58.4 ps, hold +8.2 ps). The own-check figures of
the top in this table come from the development build, whose final DEF
equals this run's, and were compared with the run's own check output
where it prints them. The new mutant survivor at the top is the
collapser term of the front's busy signal, which feeds only the front's
clock gate enable; no bench run shows it at a port.

Not run
=======

CI, the README's test command, was not run whole on a clean clone of
this release; its eight checks other than the two function runs passed
on a clean clone of ``c48bdd6`` (same design files), and the function
checks (lock, design, bench, coverage, mutants) passed inside the
sign-off runs above. The drc check read sample windows of the GDS, as
before (36 of 144 in the partition, 160 of 800 at the top). The release
1.2 configurations were not part of this run.
