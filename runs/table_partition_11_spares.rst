.. ======================================================================
.. table_partition_11_spares.rst : spare groups and decaps in the partition
.. ======================================================================

================================================================
table_partition 11: spare groups and decaps in the partition
================================================================

Release 1.1 adds spare cell groups after global placement and decaps
before the detailed route (specification, sections 10.1 and 12). The
partition's RTL, outline, pins, grid and bank places are those of
release 1.0.1. This record covers the two development layouts that set
the scripts, both at commit ``ffabc2e`` or its working copy.

First layout
============

The first layout placed each group at its grid node as PLACED cells
and left legalization to the detailed placer. Its route stage stopped
at the check after fill::

   [WARNING DPL-0006] Site aligned check failed (1003).
   [ERROR DPL-0033] detailed placement checks failed during check placement.

The 1,003 cells were decaps off the site grid. The decap script took
each gap's ends from the edges of the cells and placement blockages in
the row, which need not lie on the row's sites. It now rounds them to
the sites, and the next route passed the check. The same layout
showed groups pulled apart by legalization, up to 15.9 um from end to
end, so each group is now placed fixed on its sites, clear of the well
taps, and the other cells are legalized round it.

Second layout
=============

The second layout routed with no violation. Its figures against the
release 1.0.1 layout are given in the table below (flow extraction,
``make layout-table_partition``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - Second layout
   * - Setup at SS, func (ps)
     - +43.5
     - +38.8
   * - Hold at FF (ps)
     - +9.6
     - +8.6
   * - Design area (um2)
     - 6,847
     - 6,926
   * - Utilization of the core
     - 52.2%
     - 52.8%
   * - Spare groups, cells
     - none
     - 21, 273
   * - Farthest cell from a group
     - no spares
     - 17.87 um (bar 20 um)
   * - Decaps at insertion, in the final layout
     - none
     - 11,779, 11,779
   * - Router violations after the last pass
     - 0
     - 0

Four of the 25 grid nodes were left out, each because no row within
one pitch had room for the group clear of the taps or because a group
already stood within half a pitch. The spares take 31.2 um2, 0.78% of the standard-cell area. Every spare flop
is on the partition's gated clock and in a chain, so the eight chains
hold 713 or 714 flops (5,711 in all) against 711 or 712 at release
1.0.1, by the chain check of the release 1.1 run.
