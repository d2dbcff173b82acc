.. ======================================================================
.. neuquen_hje_15_release_1_2.rst : release 1.2 metal change, first runs
.. ======================================================================

=====================================================
neuquen_hje 15: release 1.2 metal change, first runs
=====================================================

Release 1.2 changes the IDCODE to 0x24A45001 and takes configuration
bit 9 out of the reserved bits (specification, section 13), as a change
of the metal layers on the routed release 1.1 top. This record covers
the development runs of the ECO stage (``make layout-eco``) and the
sign-off checks run on it with ``--only``. No whole sign-off run of the
release 1.2 configurations has been made yet.

First layout
============

The stage ran first on a development release 1.1 top built before two
later fixes of release 1.1 (a copy of a leaf clock gate beyond the
output buffer banks, and release 1.0's pins and spine). It took four
spares (a NOR2 for the Capture-DR decode, two XOR2 for the IDCODE bits
and a tie-high for the reserved-bit tree) and changed 11 nets. frozen,
equiv, rtl, structure, placement, routing, lvs, drc, slack and
electrical passed. A review of the patch then found three faults:

- That release 1.1 top failed its own sign-off in clocks (port register
  skew, 51.6 ps against 45.5 ps), and release 1.2 failed the same items.
  The stage also patched whatever ``build/neuquen_hje/final.def`` held,
  and frozen compares with that same file, so a change of the release
  1.1 flow would have gone through unseen.
- frozen held only the layers that the patch leaves alone (V0, M5 to M9,
  V4 to V9, Pad). One M3 segment of a ``tck`` clock net moved by a track
  in a copy of the final DEF passed frozen with 19 of 19 items.
- The specification's figures for the patch named no run record.

The fixes: release 1.1's clock fault was mended in the clock tree
stage, and release 1.1 was rebuilt (run record neuquen_hje 14). The
stage now checks both levels' release 1.1 final DEFs against the hashes
in ``flow/neuquen_hje/release_1_1.sha256`` before it patches, with a
fault target. frozen holds every layer and excepts the 11 patch nets.
In the review's test on the first layout, that table failed on
``layer/M3: clknet_leaf_4_tck`` with the moved segment, and it passes
27 of 27 on the second layout below.

Second layout
=============

On the rebuilt release 1.1 top, the tie-high nearest the reserved-bit
tree had no access point past the held wiring::

   [ERROR DRT-0073] No access point for spare_2_tiehi_0/H (TIEHIx1_ASAP7_75t_L).

The route recipe now passes over such a spare and makes the patch again
with the next nearest one. The second try took ``spare_1_tiehi_0`` and
routed with no marker. The patch is given in the table below.

.. list-table::
   :header-rows: 1

   * - Spare cell
     - Inputs
     - Drives
   * - ``spare_12_nor2_1``
     - ``_001518_`` (``~state[2]``) and ``_028743_`` (low in Shift-DR
       and Capture-DR alone)
     - ``release_1_2_capture``
   * - ``spare_21_xor2_0``
     - ``_028801_`` and ``release_1_2_capture``
     - D of ``u_tap.idcode_register[28]``
   * - ``spare_12_xor2_0``
     - ``_028803_`` and ``release_1_2_capture``
     - D of ``u_tap.idcode_register[29]``
   * - ``spare_1_tiehi_0``
     - none
     - pin E of ``_051231_``, in place of the QN of
       ``u_front.u_input_port.beat_data[9]``

Its results are given in the table below. The sign-off figures come
from ``--only`` runs of ``neuquen_hje_eco`` on this layout at commit
``7bba2f4``, the others from the stage's own DEF comparison and timing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.1
   * - frozen (every layer, patch nets excepted)
     - 27 of 27 items
     -
   * - Nets rerouted (frozen), patch nets
     - 11, 11
     -
   * - Cells added, removed, resized, moved (frozen)
     - 1, 0, 0, 0
     -
   * - Layers changed (DEF comparison)
     - M1 to M4, V1 to V3
     -
   * - equiv, rtl, structure, placement, routing, lvs
     - pass
     -
   * - Setup at SS, worst mode (sign-off slack)
     - +27.4 ps
     -
   * - Hold at FF (sign-off slack)
     - +11.7 ps
     -
   * - Hold at FF in every mode (stage timing)
     - +11.8 ps
     - +11.8 ps
   * - Hold at the IDCODE bits' D pins, tap mode (stage timing)
     - +40.9 and +48.0 ps
     - +21.3 and +27.7 ps
   * - Routed-netlist TAP simulation, release 1.2 bench
     - 28 of 28, IDCODE 0x24A45001
     - fails the five IDCODE reads

frozen counts one cell as added: the tie-high ``spare_1_tiehi_0``,
whose output had no net in release 1.1. The DEF's component list is the
same in both releases. The release 1.1 column of the sign-off slack is
left empty because the whole release 1.1 sign-off of this layout had not
ended when the record was written.

First whole runs
================

``make signoff-eco SIGNOFF_FLAGS='--record'`` ran in the clean checkout
of release 1.1 (``7b025f6``) after its release run, from 05:12:48 UTC.
It built the patched copies, signed off the partition on them::

    SIGNOFF PASS table_partition_eco: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and then built the release 1.2 layout from the clean release 1.1 build
(the stage again passed over ``spare_2_tiehi_0`` and took
``spare_1_tiehi_0``) and started the whole run of ``neuquen_hje_eco``.
It ended at 06:20:53 UTC::

    SIGNOFF PASS neuquen_hje_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    own checks of release 1.2: 6 passed, 0 failed
    signoff-eco: 6 steps passed, 0 failed

frozen passed 27 of 27 against the clean release 1.1 layout, levels
found the partition's release 1.2 run on the same GDS and RTL, and the
own checks (the release 1.1 hashes and their fault, the DEF comparison
and its fault, the TAP simulation reading 0x24A45001 and its fault on
the release 1.1 netlist) passed. The runs wrote the rows of both
configurations into ``runs/signoff.csv``. The release bars were not
applied, and no run under them has been made. ``make signoff`` does not
yet call ``make signoff-eco``.
