.. ======================================================================
.. neuquen_hje_04_grt.rst : global route, spine width and repair
.. ======================================================================

=========================================
neuquen_hje 04: global route
=========================================

The global route stage (``make grt-neuquen_hje``) routes the clock tree
database, repairs setup and hold at SS and FF on the routed wires, and
routes the touched nets again. Five runs decided its settings and the
spine width.

On the 59,355-cell netlist with a 62.9 um spine the route finished with
every gcell edge under its full track count, but 11,767 edges over the
75% that the platform's layer adjustment leaves. The front end then
shrank, and at 55% the 44,225-cell netlist gave a 48.5 um spine. Its
route finished too (15,728 edges over the adjusted count), but the design
repair on the routed wires buffered every net over the blocks against
crosstalk, which no limit asks for, and filled the rows::

    [INFO RSZ-0038] Inserted 22947 buffers in 16795 nets.
    [INFO RSZ-9935] Room is short: the rows, or -max_utilization, leave 0 um^2 for buffers and larger cells.
         0 | ... | -4269.610 | -4672329.8 |  11205 | u_emission.u_buffer.stored\[6\]$_DFF_P_/D

The stage now repairs timing alone. On the 44,262-cell netlist (48.7 um
spine) the router could not pass the spine's axis, where the memories
stand::

    [WARNING GRT-1285] 4053 nets must cross the edge of the area from (0.0, 0.0) to (159.0, 222.2) um,
    but at these settings the router counts 4048 tracks across it, so the route can't finish.
    [ERROR GRT-0116] Global routing finished with congestion.

With 15% of the tracks held back, as in the partition, in place of 25%,
the route finished, but the 858 hold buffers of the repair then crowded
the channel mouths at the east partitions' pins::

    [WARNING GRT-9012] 7% of the die asks for more than detailed routing can fill, up to 187% near (189.2, 117.4) um.
    [ERROR GRT-0232] Routing congestion too high.

The same netlist on a 62 um spine routed and repaired cleanly, and
gained 160 ps of setup behind the tree as well, since the logic no
longer had to crowd round the memories. The floorplan now sizes the
spine at 45% of the top's own area, which gives 62.7 um for this
netlist. There the route left 813 gcell edges over the adjusted track
count and none over the full count, and the repair on the routed wires
added 758 hold buffers and routed clean again.

The table below gives each run's worst slack at SS, its hold at FF, and
the gcell edges over the adjusted track count after the last route (none
was over the full count where the route finished).

.. list-table::
   :header-rows: 1

   * - Netlist
     - Spine (um)
     - Held back
     - Setup SS (ps)
     - Hold FF (ps)
     - Edges over
     - Result
   * - 59,355 cells
     - 62.9
     - 25%
     - -367.3
     - -8.9
     - 11,767
     - routed, no repair yet
   * - 44,225 cells
     - 48.5
     - 25%
     - -4,269.6
     - n/a
     - 15,728
     - stopped in the design repair
   * - 44,262 cells
     - 48.7
     - 25%
     - n/a
     - n/a
     - n/a
     - GRT-0116
   * - 44,262 cells
     - 48.7
     - 15%
     - -306.3
     - -11.4
     - 860
     - GRT-0232 after repair
   * - 44,262 cells
     - 62.0
     - 15%
     - -89.0
     - +8.8
     - 612
     - routed and repaired
   * - 44,262 cells
     - 62.7
     - 15%
     - -123.4
     - +10.0
     - 813
     - routed and repaired (final)

The table below gives the final stage per mode at SS, timed again from
the saved database (``timing/grt``).

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS (ps)
     - TNS SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
   * - func
     - -137.7
     - -66,519
     - +18.9
     - +10.0
   * - shift
     - +337.5
     - 0
     - +18.9
     - +10.0
   * - mbist
     - -137.7
     - -66,161
     - +18.9
     - +10.0
   * - tap
     - -137.7
     - -66,519
     - +18.9
     - +10.0

The worst path is a wire: the read bank select of the output buffer
reaches ``u_emission.u_buffer.out_beat`` with 269 ps of wire and 90 ps
of logic. Detailed routing was not run, so the crowded edges are
unchecked, and the partition's paths are timed by its views only.
