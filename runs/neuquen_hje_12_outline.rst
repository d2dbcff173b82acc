.. ======================================================================
.. neuquen_hje_12_outline.rst : top on the 52% outline, memory grid
.. ======================================================================

=================================================
neuquen_hje 12: the 52% outline and its closure
=================================================

The partitions of table_partition run 09 are 115.83 um tall, so the
top's die follows from them and from the netlist as before: two
partition rows and a 10 um channel, and a spine at 45% of the top's
own area. The first floorplan, at ``d048430``, read::

    outline: cells 7683 um2, blocks 58346 um2, die 75420 um2 at 45%, spine 55.76 um
    die 311.796 x 241.920 um, partitions 118.000 x 115.830 um, north row at y 125.952 um

The die is 1.29:1, 3.3% under 4:3, and 75,430 um2 against the 77,900
um2 goal. This run then fixed at their causes the faults that the last
closure had worked round, one layout at a time from the same floorplan
where the netlist allowed.

Memory grid
===========

On the first layout global route had 966 gcell edges over the adjusted
capacity, most of them across the spine at the memories, where 34 wires
met 28 tracks at an output buffer bank's west edge. The memory grid
joined each M4 supply pin to every M7 strap above it by a stacked via,
every 2.7 um along 0.768 um of pin pitch, which closed M5 and M6 over
the memories. The same stacks gave the barred five-cut M5 pads that the
last closure had narrowed by script. ``cd5c107`` joins the pins by pairs
of M5 straps up and M6 straps across, and M7 from M6:

.. list-table::
   :header-rows: 1

   * - Figure
     - M4 to M7 stacks (``d048430``)
     - M5 and M6 straps, 5.4 um (``cd5c107``)
   * - Gcell edges over capacity after repair
     - 966
     - 261
   * - Flow setup at SS, every mode free / func
     - not routed
     - +10.7 / +24.0 ps
   * - ECO rounds to no slew miss
     -
     - 2

The floorplan's IR run, with the bump file rewritten for the new die
(it was still that of the 222.2 um die), then read 2.15% on VDD at the
context memories, against 4.6 mV (0.7%) at the partitions. With the
straps every 2.7 um (``07e2c4a``) it read 0.76% on VDD and 0.78% on VSS.

Setup margin
============

The partition's views changed with its budget fix (table_partition run
09), and synthesis gave another top netlist, 44,101 cells. Its layout
closed at only +1.0 ps in func. The worst path began at a scan flop
that repair could not size, since every SDF* cell is barred for
synthesis::

    527.4  ^ u_emission.u_emitter.g_lane[0].u_lane.active_hit[2]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)   13.4 fF, 172.7 ps slew

``21de993`` frees the SDFH cells for the layout's repairs. On the same
netlist and floorplan func rose to +49.6 ps, with some 1,300 flops
upsized. The partition's grid fix then gave a third netlist (43,975
cells), whose layout closed at +1.3 ps in func, on an input path of
``m_axis_tready`` into a clock gate. From one netlist to the next the
routed slack had moved by 48 ps, so ``b2a353b`` makes the tree,
global-route and ECO repairs aim at +20 ps:

.. list-table::
   :header-rows: 1

   * - Commit
     - Netlist
     - Flow setup, func (SS)
     - Flow hold (FF)
     - ECO rounds
   * - ``24961c6``
     - 44,101 cells
     - +1.0 ps
     - +11.7 ps
     - 3
   * - ``21de993``
     - 44,101 cells
     - +49.6 ps
     - +11.8 ps
     - 2
   * - ``fcba394``
     - 43,975 cells
     - +1.3 ps
     - +11.7 ps
     - 2
   * - ``b2a353b``
     - 43,975 cells
     - +20.4 ps
     - +12.2 ps
     - 2

On the ``b2a353b`` layout the project's checks read flat setup at SS of
+29.9 ps in tap and +40.7 ps in mbist, hold +9.6 ps at FF, SLVT 17.2% of
the logic cells, and a port register clock spread of 18.4 ps. An
estimate of the register clock slew at TT on the ``24961c6`` layout gave
36.2 ps at most, against 54.0 ps on the last closure, with the memories'
detours gone.

Placed slack
============

The placed slack with ideal clocks is not met on this netlist. At
``b2a353b`` it is -51.4 ps worst and -53.1 ps total in func, mbist and
tap (+700.5 ps in shift), on one path into the ``s_axis_tready``
register, which placement's design repair sizes to SDFHx3 for its port
load (51 ps of setup time against 24 ps for x1). With scan flops barred
from sizing at placement, the same netlist placed at -86.3 ps worst and
-6,911 ps total, and its routed func slack fell to -1.0 ps on a scan
input wire to the die's far side, so the sizing stays. The netlist of
``24961c6`` had placed at -36.5 ps. The item stands in the pending list.

A whole sign-off run
====================

A whole run of the ``21de993`` layout, from a checkout of its own,
passed every check it reached in 66 minutes (lvs, equiv, bench 16 of
16, crossings, slack 84 of 84, gatesim 24 of 24, ir at 1.30% on VDD and
1.58% on VSS, clocks 32 of 32, sdc, drc 3 of 3 with no M5.W.3 marker)
and was stopped before its mutant runs, once the later fixes had
changed both levels. The signed run of this outline is the one of the
release build (run record release 1.0).
