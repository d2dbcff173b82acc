.. ======================================================================
.. neuquen_hje_01_outline.rst : top outline from the scanned cell area
.. ======================================================================

=========================================
neuquen_hje 01: outline
=========================================

The top netlist (59,355 cells, 12,417 flops outside the TAP) holds
9,441 um2 of cells once every flop is counted as its SDFH twin. At 55%
of the top's own area, with 53,706 um2 of partitions and memories, the
die takes 70,871 um2. Two outlines were floorplanned and placed
(``make place-neuquen_hje``) with the same netlist.

A die of 4:3 needs 307.4 x 231.1 um, a spine of 51.4 um and a band of
4.4 um along the north and the south edge, over the partitions. The
rows stop 2 um short of every block, so half of each band, the sides of
the channels and the rings round the memories are lost to the halo, and
the placer saw its rows far fuller than the floorplan check does::

    [INFO GPL-0019] Utilization:                    72.458 %
    [INFO GPL-0023] Placement target density:       0.7300
    [INFO GPL-0110] Timing-driven: new target density: 0.7898

With the partitions flush with the die edges again and the whole area
in the spine, the die is 319.0 x 222.2 um (1.44:1) with a 62.9 um
spine. The bands were given up: their rows lie over the partitions, far
from the logic of the spine, and they cost the placer 4.5 points of
density. The run was stopped after global placement.

The table below compares the two outlines.

.. list-table::
   :header-rows: 1

   * - Outline
     - Die (um)
     - Spine (um)
     - Placer rows filled
     - Target density after repair
   * - 4:3 with bands
     - 307.4 x 231.1
     - 51.4
     - 72.5%
     - 0.79
   * - stack height, spine only
     - 319.0 x 222.2
     - 62.9
     - 67.9%
     - 0.76

The floorplan check reads 61.5% on the placed spine-only design (target
40 to 65%), since it counts the halos as free area. Clock tree and hold
buffers add some 3 points more, which it does not see. The early static
IR drop on the new grid, from the rewritten bump file, is 1.02% on VDD
and 1.08% on VSS, against 1.9%.

The global route later showed that a spine sized at 55% is too narrow
once the front end shrinks (``neuquen_hje_04_grt.rst``), so the
floorplan now sizes it at 45%: 62.7 um for the 44,262-cell netlist.
