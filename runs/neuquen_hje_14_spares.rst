.. ======================================================================
.. neuquen_hje_14_spares.rst : spare groups and decaps at the top
.. ======================================================================

=========================================================
neuquen_hje 14: spare groups and decaps at the top
=========================================================

The top takes the same spare groups and decaps as the partition
(specification, sections 10.1 and 12), on the release 1.0.1 outline,
pins, grid, macro places and bump array. Four development layouts, on
the partition of table_partition 11, set the grid rules, mended a port
register skew fault that the first whole sign-off found, and restored
release 1.0's pins and spine, which a new synthesis had moved.

First layout
============

The first layout moved a node that fell on a block or memory to the
nearest row only when that row lay within half a pitch, and placed the
groups as PLACED cells. It kept 38 groups and left 105 of the 143 nodes
out. The column of nodes 10 um inside the west partitions and the
column over the output buffer banks, 33 um wide, found no row that
near, and the legalizer pulled several groups apart, one over 22.6 um.
Eight cells were farther than the 20 um bar from a group, the farthest
20.52 um, beside the spine's east edge at y = 102 um.

Its route stage read -106.0 ps at SS in the flow's extraction, against
-0.5 ps at release 1.0.1. The worst path ran from the TAP's SCAN_MODE
register through the qualified scan enable into the SE pins, with a
chain of hold buffers from the earlier repair on it. The repair on the
routed wires took it to +19.7 ps.

Second layout
=============

A node now moves up to one pitch to the nearest row segment, and is
left out when a group already stands within half a pitch, and each
group is placed fixed on its sites. The second layout keeps 48 groups
on a 14 x 11 grid of 22.3 x 22.0 um, with groups along both edges of
the spine, along the output buffer banks and in the channel between
the partitions. Its figures against the release 1.0.1 layout are given
in the table below (flow extraction, ``make layout-neuquen_hje``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - Second layout
   * - Setup at SS after global route (ps)
     - -146.3
     - -148.2
   * - Setup at SS after detailed route (ps)
     - -0.5
     - +7.6
   * - Setup at SS, final (ps)
     - +22.1
     - +20.1
   * - Hold at FF, final (ps)
     - +11.9
     - +11.5
   * - Cells added by the repair on the routed wires
     - 484 and 95
     - 444
   * - Spare groups, cells
     - none
     - 48, 624
   * - Farthest cell from a group
     - no spares
     - 17.99 um (bar 20 um)
   * - Decaps at insertion, in the final layout
     - none
     - 12,824, 12,824
   * - Scan chains
     - 1,061 or 1,062 flops
     - 1,065 or 1,066 flops, 34 lockup latches

The spares take 71.4 um2, 0.78% of the standard-cell area. The repair
on the routed wires removes FILLER cells only, and every decap placed
before the route is in the final layout. Its first round left no slew
or capacitance miss, so one round was enough.

Third layout: port register skew
================================

The whole sign-off of the second layout (``signoff run
signoff/neuquen_hje.toml``) passed every check but clocks::

   fail port_skew/func/SS/clk: 0.051579 ns (at most 0.04545),
        u_emission.u_emitter.beat_data[128]$_DFFE_PP_/CLK at 0.4801, mean 0.4285;
        1 of 571 port registers over

The register stood west of the output buffer banks, and its synthesis
clock gate east of them. The banks leave no horizontal track over them
(EST-0332), so the gated clock crossed on a net of 31.7 fF, about
150 um of wire, and its last stage took 78 ps. Ten leaf gates of the
release 1.0.1 layout already had registers on both sides, and its
port registers stayed within the bar. Commit ``40c8190`` gives a
leaf gate whose registers sit beyond the banks, level with them, a copy
on that side with the same clock, enable and test enable. The third
layout copied 8 gates, and sign-off's clocks check then passed, 32 of
32, with slack passing too (``--only clocks,slack``).

Fourth layout: release 1.0's outline and pins
=============================================

The top's synthesis runs again when the partition's timing view
changes, and the release 1.1 partition's view moved the top's cell area
by 1 um2. The spine, derived from it, came to 56.07 um against 56.06,
which rounded the die one site wider (312.120 um), and the pin placer,
which follows the netlist, moved most of the 625 signal pins. Commit
``9937904`` sets the spine to release 1.0's 56.06 um and places every
pin from ``flow/neuquen_hje/pins.tcl``, written from the release 1.0
final DEF. The fourth layout's die is 312.066 x 241.92 um, its PINS
section is identical to release 1.0's and the macros stand where they
stood. Its figures are given in the table below (flow extraction).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - Fourth layout
   * - Setup at SS after detailed route (ps)
     - -0.5
     - +20.7
   * - Setup at SS, final (ps)
     - +22.1
     - +20.7
   * - Hold at FF, final (ps)
     - +11.9
     - +11.8
   * - Leaf clock gates copied beyond the banks
     - none
     - 10
   * - Spare groups, farthest cell
     - none
     - 48, 17.94 um
   * - Decaps at insertion, in the final layout
     - none
     - 13,207, 13,207

The fourth layout's whole sign-off (``signoff run
signoff/neuquen_hje.toml --record``) gave SIGNOFF PASS, 29 checks, with
setup +27.5 ps at SS, hold +11.7 ps at FF and clocks 32 of 32; its
figures are those of ``runs/signoff.csv`` at ``7b025f6``.

The decap estimate of the project's check (``make
check-decap-neuquen_hje``) for the die, the top's 13,207 decaps and
each partition's 11,779, is given in the table below. The figures are
estimates from the kit's device sizes (specification, section 10.1).

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Die
   * - Decaps
     - 11,779
     - 60,323
   * - Capacitance
     - 27.2 pF
     - 130.8 pF
   * - Leakage at TT
     - 152 nW
     - 731 nW
   * - Charge held against the charge drawn in one peak cycle
     - 19.1 of 46.8 pC, 40.8%
     - 91.6 of 244.4 pC, 37.5%

Idle power rose from 1.2% to 1.6% of full load (1.138 mW against
71.211 mW of standard-cell power, with 0.731 uW of decap leakage). The
rise was not broken down by cell. The 48 spare flops run on the ungated
root clock, and they and the tree buffers that reach them switch while
the core is idle, which is the likely cause.
