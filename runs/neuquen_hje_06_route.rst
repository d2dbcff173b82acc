.. ======================================================================
.. neuquen_hje_06_route.rst : detailed route, ECO, GDS and hand-off
.. ======================================================================

=========================================
neuquen_hje 06: routing and sign-off
=========================================

The route stage (``make route-neuquen_hje``) routes the global route's
database in detail from its guides, calls the router a second time where
the first call left violations, fills the rows with plain fillers and
checks placement and the reach of every cell to a tap. The ECO stage
(``make eco-neuquen_hje``) extracts the routed wires, repairs setup and
hold at SS and FF, legalizes the new and resized cells with every other
cell locked, removes the wires of the nets that changed and of those
that the route left with violations, routes again and writes
``final.odb``, ``final.def`` and ``final.spef``. ``make gds-neuquen_hje``
streams the DEF with KLayout and puts the partition's GDS into the four
partition cells, and ``make views-neuquen_hje`` writes the netlist, the
SDC and a SPEF per corner.

Memory pins
===========

The first detailed route, on the 44,262-cell netlist, stopped with 1,037
violations after four rounds. Nearly half lay on one column along the
pin edge of the mirrored context memory (``u_context_1``)::

    [WARNING DRT-9910] 1037 violations are left after 4 rounds; this layout does not close.
      27 at ( 167.87 83.52 ) - ( 167.98 84.74 ): pins or wires hemmed in by obstructions or supply wires

The memory's pins are 24 nm squares on M4 at its edge, and its own M4
supply straps begin 48 nm from the edge. A V4 landing (46 nm long on M4)
on such a pin reaches 11 nm past it on either side, 13 nm from the
strap. Moving the mirrored memory so that the tracks meet its pins as
they meet memory 0's from the other side cleared that edge on the old
netlist (484 violations there before), but on the frozen netlist the
same column came up at memory 0 (x = 150.7 um, 90 violations after the
ECO). The route and the ECO now put an M5 obstruction 0.1 um wide over
the pin column of both context memories while they route, so that each
pin leaves on M4 and climbs outside the memory. Their edges were then
clean, and the obstructions are removed before the database is written.
The floorplan keeps the mirrored memory on the track step, which costs
nothing.

Partition pins
==============

The partitions bring their pins out on every M4 track of their inner
edge, inside the M4 obstruction of their abstract, which covers the pin
column from 0.7 to 61.4 um. The router dropped V4 vias on neighbouring
pins of one M5 track, 24 nm apart::

    ('Same Net', 'net:net2272 net:net10666', '117.9360', '20.4720', '117.9600', '20.4960', 'V4')

A second call of the router took such a run from 192 to 48 violations,
and is kept. Three other cures were tried and dropped. A strip of 2 um
more without cells in front of each pin edge left 708 violations, most
in the south end of the spine. An M5 obstruction over each pin column
left about 110 after two calls, because the router then went down to M3
there. With M2, M3 and M5 closed over the column, 795 stayed ("an
obstruction takes the tracks"). The pin column needs an abstract whose
M4 obstruction stops short of the pins.

ECO
===

The first ECO ran the design repair as well. On the extracted wires it
found 298 slew violations, but it also buffered nets over the blocks
against crosstalk::

    [INFO RSZ-9972] Found 2428 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 3007 buffers in 2361 nets.

The reroute then started from 56,979 violations and fell by a fifth a
round, so it was stopped and the design repair taken out. The ECO now
repairs setup and hold alone, and its route is held to ten minutes.

Results
=======

The table below gives the worst slack of the func mode in ps at each
step on the frozen netlist (44,061 cells; estimates up to global route,
extraction after). The first ECO row is the run without the memory
guards, the second the kept one.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup SS
     - TNS SS
     - Hold SS
     - Hold FF
     - Router violations
   * - global route, repaired
     - -22.6
     - -805
     - +20.8
     - +10.1
     -
   * - detailed route, no guards
     - -28.5
     - -1,058
     - +18.5
     - +9.5
     - 290
   * - ECO, no guards
     - -18.0
     - -313
     - +26.6
     - +13.9
     - 273
   * - detailed route, memory guards
     - -29.1
     - -1,091
     - +19.1
     - +9.5
     - 185
   * - ECO, memory guards (final)
     - -19.7
     - -283
     - +27.3
     - +13.9
     - 186

The ECO resized 47 cells for setup and added 447 hold buffers, and
routed 202 nets again. The final layout per mode, timed from
``final.spef`` at each corner, is given in the table below (ps).

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - TNS SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - -19.7
     - -283
     - +134.1
     - +183.6
     - +27.3
     - +19.4
     - +13.9
   * - shift
     - +383.7
     - 0
     - +529.9
     - +610.8
     - +27.3
     - +19.4
     - +13.9
   * - mbist
     - -19.7
     - -268
     - +134.1
     - +183.6
     - +27.3
     - +19.4
     - +13.9
   * - tap
     - -19.7
     - -283
     - +134.1
     - +183.6
     - +27.3
     - +19.4
     - +13.9

The 13 ends that miss setup at SS are RTL paths of the front end: the
tag free lists' head words, the decode branch's clock gate enable and the
collapser's output valid, all from the key decoder's bundle registers
with 580 to 670 ps of logic::

    u_front.g_tags[0].u_tag_free_list.head_word  ...head_word[0]$_DFFE_PP_/D  -19.7  skew -32.2  logic 659.5
    clockgate                                    clockgate$_677/ENA           -15.8  skew -104.5 logic 577.9
    u_front.u_run_collapser.out_valid            ...out_valid$_DFFE_PP_/D     -10.5  skew -29.7  logic 656.1

The frozen netlist was placed with the placer's routability option,
which had left a trial placement of the old netlist unchanged (the same
slack to 0.1 ps); the option is dropped again, so the next run places
as before.

The 186 router violations left are all on the partitions' pin edges (V4
and M5 spacing between vias on neighbouring pins), and make the layout
fail the routing check until the partition's abstract changes. The
final layout holds 62,287 cells besides taps and fillers, 9,384 um2 of top
cell area besides the blocks.

Sign-off
========

Three runs were made. The first (``--only slack,electrical,clocks``)
judged the layout of the first ECO, before the memory guards; the
logic run (``--only crossings,structure,equiv,rtl``) and the whole run
judged the final layout. Between the logic run and the whole run the
configuration gained a hold on the partitions' scan inputs and a
``[[retimed]]`` entry for the registers behind the synthesis clock
gates, after ``make equiv-neuquen_hje`` had proved the synthesized
netlist equal to the RTL (``Verdict: EQUIVALENT (exit 0)``).

The first run failed on three checks::

    FAIL  slack        81 of 84 items passed
          fail setup/func/SS: -0.005879 ns (at least 0), u_front.u_key_decoder.bundle_length[27]$_DFFE_PP_/QN
               to clockgate$_677/ENA; 5 of 26393 endpoints miss, by 0.01145 ns in all
    FAIL  electrical   12 of 25 items passed
          fail slew/func/SS: 49 pins over; worst u_partition_3/req_set[56] 0.4303 ns (at most 0.3198)
    FAIL  clocks       28 of 32 items passed
          fail slew/func/TT: 87.885 ps (at most 60), u_front.g_tags[1].u_tag_free_list.outstanding[3]$_DFF_P_/CLK;
               20 of 11305 pins over

The logic run passed structure (34 listed latches) and crossings, and
failed equiv and rtl on the 32 partition scan inputs, which the layout
feeds from the lockup latches while the RTL wires them to the scan_in
port::

    FAIL  equiv        5 of 6 items passed
          fail macros: 32 of 3282 macro inputs differ from the synthesised netlist: u_partition_3/scan_in[0], ...
    FAIL  rtl          4 of 6 items passed
          error registers: 428 of 11273 registers' next states are undecided, with differences elsewhere

The whole run so far, on the final layout::

    PASS  lock, size, placement, structure, design, crossings, grid, coverage, power, equiv, macros, bench,
          parasitics, corners
    FAIL  slack        81 of 84 items passed
          fail setup/func/SS: -0.005891 ns (at least 0), u_front.u_key_decoder.bundle_key[174]$_DFFE_PP_/QN
               to u_front.g_tags[0].u_tag_free_list.head_word[0]$_DFFE_PP_/D; 5 of 26393 endpoints miss
    FAIL  electrical   12 of 25 items passed
          fail slew/func/SS: 46 pins over; worst u_partition_3/req_set[56] 0.4307 ns (at most 0.3198)
    FAIL  lvs          6 of 7 items passed
          fail shorts: 7 shorts: _016883_ to _016885_ to net11633 to net2007, _011532_ to net3615, ...
    FAIL  ir           1 of 2 items passed
          fail drop/VSS: 2.0126 % (at most 1.9), 14.1 mV at u_partition_2 (58.995, 169.053)

The LVS shorts are the router's own at the partition pins. The ground
drop is 0.11 points over the limit, at the north-west partition. The
slew misses are long top nets, most of them the request bus to the
north-east partition; the ECO leaves them, because the design repair
would buffer thousands of nets against crosstalk with them. Sizing up
the drivers of the listed nets alone, or holding every other net with
``set_dont_touch`` around the design repair, is the next step. The
whole run's drc, routing, clocks, gatesim, mutants, rtl and levels
checks had not ended when this record was written; the first run's
clock slew miss at TT is expected there too.
