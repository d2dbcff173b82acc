.. ======================================================================
.. neuquen_hje_08_closure.rst : partition pins, SLVT, grid, clock pins
.. ======================================================================

=====================================================
neuquen_hje 08: closing the top's layout
=====================================================

Run 07 left the top with five failing sign-off checks: slack, slew,
lvs, routing and IR. Each had a cause in the layout, and each was
mended in the flow before the next whole run. The RTL did not change.

Partition pins
==============

The router's markers and the lvs shorts sat on the partitions' pin
edges, where V4 cuts on neighbouring pins stood 24 nm apart. The
partition now has a pin on every second M4 track
(``table_partition_06_signoff.rst``). The top's detailed route then
ended with no violation, and the ECO's route as well::

    [INFO DRT-0199]   Number of violations = 205.
    [INFO DRT-0199]   Number of violations = 0.

SLVT cells at the top
=====================

With the new partition views the top met setup after the clock tree in
one placement (-1.9 ps) and missed it by 65 ps in the next, all on the
front's decode paths::

    u_front.u_run_collapser.group_base  u_front.u_key_decoder.bundle_length  -81.4  logic 761.5 ps  20 gates
    clockgate$_668/ENA                  u_front.u_key_decoder.bundle_length  -80.1  skew -80.0 ps   25 gates

The repair stopped at -64.8 ps because each further step cost more area
than its price allowed. Four tries on the same placement were timed
after the tree. A higher area price gave -61.5 ps. A skew budget of 90
ps in the tree gave -27.2 ps, and with the price as well -68.9 ps.
SLVT cells allowed in the top's layout gave +13.6 ps with the tree's
30 ps skew bound kept, and that was taken (commit ``25c0fc6``). The
partition and both syntheses stay LVT. The top's own check reads 14.3%
SLVT cells in the routed netlist, against the cap of 25%.

Slew and port buffers
=====================

The broadcast request bus to the east partitions broke the slew limit
at 46 partition pins. Design repair now also runs on the global routes,
with a fifth of each limit in hand, and on the extracted wires in the
ECO. The router's own cures for nets over hardened blocks are turned
off for these repairs, since they added 3,007 buffers at run 06.
A sign-off run of slack, electrical and clocks on ``25c0fc6`` passed
setup (+37.1 ps at SS) and hold (+13.3 ps at FF) with no slew miss, but
found 30 ports with no buffer (``rst_n``, ``s_axis_tvalid`` and the
scan outputs) and 16 register clock pins over the 60 ps limit at TT::

    fail slew/func/TT: 93.263 ps (at most 60), u_emission.u_emitter.g_lane[3].u_lane.read_index[1]$_DFFE_PP_/CLK; 16 of 11305 pins over

Every such pin sat on a leaf net that also drove a memory clock pin,
which loads 25 fF. Commit ``c5423ba`` buffers every port after the scan
stitching and gives each memory clock pin a BUFx12 of its own beside
it. The worst register clock slew at TT in the placement estimate fell
from 139.8 ps to 36.7 ps.

Power grid
==========

VSS dropped 2.01% at the partitions against the top's 1.9% share. The
M8 and M9 straps now stand 2.6 um apart from rail to rail instead of
3.2 um, 1.0 um apart, which is the spacing that straps of the die's
length need. The floorplan's IR run read 0.77% on VDD and 0.91% on VSS
against 1.02% and 1.03% before. Doubling the M7 straps over the
partitions moved their drop by under 1% of itself and was not kept.

Results
=======

The flow's figures at each step are listed below (SS setup and FF hold
in the flow's own extraction).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06 (``3a96165``)
     - ``25c0fc6``
     - ``c5423ba``
   * - Placed setup, ideal clocks, func
     - -116.2 ps (run 05)
     - not timed by mode
     - -39.4 ps
   * - Setup after the tree
     - -19.7 ps
     - +0.5 ps
     - +3.9 ps
   * - Final setup at SS
     - -19.7 ps
     - +5.9 ps
     - +1.0 ps
   * - Final hold at FF
     - +13.9 ps
     - +13.4 ps
     - +12.8 ps
   * - Router violations after the ECO
     - 186
     - 0
     - 0
   * - Placed cells with fill and taps
     - 62,287
     - 56,856
     - 56,961
   * - Die
     - 318.7 x 222.2 um
     - 318.5 x 222.2 um
     - 318.5 x 222.2 um

Sign-off read setup 31 ps better than the flow's extraction at
``25c0fc6``. The placed slack of ``c5423ba`` meets the project's -45 ps
target in func, mbist and tap, and shift has +665.1 ps.
