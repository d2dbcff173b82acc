.. ======================================================================
.. table_partition_03_route.rst : global and detailed route
.. ======================================================================

=========================================
table_partition 03: routing
=========================================

The global route stage (``make grt-table_partition``) routes the clock
stage's database on M2 to M6, times it on the routes at SS and FF,
repairs setup and hold (margin 10 ps) with the routes kept up to date,
and saves the guides. The route stage (``make route-table_partition``)
routes in detail from those guides, fills the rows with plain fillers,
checks placement and the reach of every cell to a tap, and extracts the
final parasitics.

With 25% of the tracks held back for the detailed router, the global
route ended over the adjusted capacity on a few edges at the east edge
near mid height, where the port buffers of the request and result pins
meet::

    [INFO GRT-9010] 5 gcell edges exceed the adjusted capacity by 5 tracks; all have free tracks.
    comment: capacity:20 usage:22 congestion:2
    bbox = (116.8500, 53.0100) - (117.4200, 53.5800)

At 20% one edge was still over by one track. At 15% the global route had
no overflow, and the detailed router closed with no violation after five
passes (2,860 at the first), so 15% is kept.

A hold margin of 12 ps at global route was tried as well, to leave 10 ps
after extraction. It took 771 more buffers for 0.8 ps at FF, because the
worst ends are the chains' own QN to SI links, so the margin stays at
10 ps and the routed partition leaves 7.5 ps at FF. That still covers
the 4 to 6 ps that flat timing at the top reads worse.

The table below gives the worst slack in ps of the func mode at each
step (estimates up to global route, extraction after).

.. list-table::
   :header-rows: 1

   * - Step
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
     - Overflow
     - Router violations
   * - clock tree, repaired
     - +36.5
     - +95.6
     - +11.4
     - +10.0
     -
     -
   * - global route, before repair
     - +30.8
     - +91.4
     - +5.2
     - +0.8
     - 0
     -
   * - global route, repaired
     - +34.5
     - +92.9
     - +19.3
     - +10.1
     - 0
     -
   * - detailed route, extracted
     - +37.0
     - +96.0
     - +16.6
     - +7.5
     -
     - 0

The same figures hold for the mbist mode within 1 ps; the shift mode
has 1,852 ps of setup and the same hold. TT lies between: +75.2 ps of
setup and +11.5 ps of hold after routing. The routed partition holds
23,022 cells besides taps and fillers, 6,858 um2 of cell area (57% of
the core), and 201,100 um of signal wire.
