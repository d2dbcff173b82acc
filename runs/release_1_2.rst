.. ======================================================================
.. release_1_2.rst : clean rebuild and sign-off of releases 1.1 and 1.2
.. ======================================================================

========================================================
Release 1.2: clean rebuild and sign-off of both releases
========================================================

Release 1.2 is commit ``58eaed7``. It changes the IDCODE to 0x24A45001
and takes configuration bit 9 out of the reserved bits (specification,
section 13) as a change of the metal layers on the routed release 1.1
top. The commits since release 1.1 (``7b025f6``) that change the build
are ``f374c97``, ``48334aa``, ``276ff8f``, ``7bba2f4`` and ``e257171``
(the patches in eco/, the ECO stage, the release 1.2 sign-off
configurations and the release 1.1 hash check; run record neuquen_hje
15), ``73354f1`` (``make signoff`` builds both releases, and the top's
own checks run on the release 1.2 layout) and ``10759c6`` (the release
1.2 picture target). ``58eaed7`` changes documents only.

The run
=======

A clone of ``58eaed7`` was made, with ``build`` a link to an empty
folder, and the command was::

    make signoff SIGNOFF_FLAGS='--release'

It started at 09:43:53 UTC and ended at 12:45:08 UTC, 3 hours 1
minute. The verdicts and the closing line read::

    SIGNOFF PASS table_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own checks of table_partition: 15 passed, 0 failed
    SIGNOFF PASS neuquen_hje: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    own checks of neuquen_hje: 23 passed, 0 failed
    SIGNOFF PASS table_partition_eco: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS neuquen_hje_eco: 31 passed; not applicable: antenna, rebuilt, faults
    own checks of neuquen_hje: 21 passed, 0 failed
    own checks of release 1.2: 7 passed, 0 failed
    signoff: 12 steps passed, 0 failed

The release bars were applied. The record check held every figure
within its tolerance of ``runs/signoff.csv`` in all four runs (18, 19,
18 and 19 items). The ECO stage first checked both levels' release 1.1
final DEFs against ``flow/neuquen_hje/release_1_1.sha256``. In the
release 1.2 top's run, frozen passed 27 of 27 items against the release
1.1 layout of the same run, levels found the partition's release 1.2
run on the same GDS and RTL, equiv (6 of 6) proved the patched netlist
against the new synthesis, rtl (6 of 6) against the patched RTL, and
gatesim passed 24 of 24. The 21 own checks of the top on the release
1.2 layout are the top's own checks less the hand-off read-back and its
fault; the 7 of release 1.2 add the release 1.1 hashes, the DEF
comparison, the routed-netlist TAP simulation (28 of 28 results, IDCODE
read as 0x24A45001) and their faults.

The patch
=========

Four spare cells: ``spare_12_nor2_1`` (Capture-DR decode),
``spare_21_xor2_0`` and ``spare_12_xor2_0`` (IDCODE bits 28 and 29) and
``spare_1_tiehi_0`` (bit 9's input of the reserved-bit tree;
``spare_2_tiehi_0`` was passed over, its pin having no access point).
Eleven nets rerouted (``_001518_``, ``_010332_``, ``_028743_``,
``_028801_``, ``_028803_``, ``release_1_2_capture``,
``release_1_2_idcode_28``, ``release_1_2_idcode_29``,
``release_1_2_reserved_tie``, ``spare_12_tie``, ``spare_21_tie``),
equal to the patch's own nets. Layers changed: M1, M2, M3, M4, V1, V2,
V3. No cell was moved, resized or removed, and no fill was touched.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, release bars)
     - Top 1.1
     - Top 1.2
   * - Setup at SS, worst mode (ps)
     - +27.5
     - +27.4
   * - Setup at SS in shift (ps)
     - +358.8
     - +357.5
   * - Hold at FF, every mode (ps)
     - +11.7
     - +11.7
   * - Hold at FF at the IDCODE bits' D pins, tap mode (stage timing, ps)
     - +21.3, +27.7
     - +40.9, +48.0

The partition of release 1.2 is release 1.1's layout and GDS: setup
+58.4 ps at SS, hold +8.2 ps at FF in both runs. The stage's own timing
gives hold at FF of +11.8 ps in every mode for both releases.

Not run
=======

The hand-off views of release 1.2 were not written; those of release
1.1 stand, and the changed logic lies inside the TAP, behind the
boundary registers. The drc check read sample windows of the GDS, as
before (36 of 144 in the partition, 160 of 800 at the top). CI, the
README's test command, ran on a clean clone of ``58eaed7`` with an empty
HOME and only PATH, FLOW_HOME, PDK_ROOT, PYTHON_EXE and CI_CORES=6 set,
at a lower priority beside the run above, and passed 9 of 9 checks.
