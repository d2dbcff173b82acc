.. ======================================================================
.. table_partition_09_outline.rst : partition outline at 52%
.. ======================================================================

==========================================
table_partition 09: the outline at 52%
==========================================

The partition had kept the 118 x 106 um outline of the 24,000-cell
estimate, and the routed partition of ``d0ac516`` filled 56.8% of its
core against the specification's 52%. Commit ``d048430`` derives the
core from the netlist instead, in ``flow/table_partition/floorplan.tcl``:
the cells with their scan twins and the banks, plus the clock, repair
and hold buffers (344.5 um2) and the tap share (0.46%) measured on that
routed partition, over 52%::

    outline: cells 3616.5 um2, banks 2809.0 um2, growth 344.5 um2, core 13135.4 um2 (421 rows), die 118.000 x 115.830 um

The width and the east pin edge stay as they were, and the bank stacks
stand in the middle of the taller core. The floorplan check now holds
the routed partition to 51 to 53% (a placed one from 48%), and fails a
placed design without one of its banks (45.5%).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``d0ac516`` (run 08)
     - ``d048430``
     - ``fcba394``
   * - Die
     - 118 x 106 um
     - 118 x 115.83 um
     - 118 x 115.83 um
   * - Utilisation, floorplan check
     - 56.8%
     - 52.1%
     - 52.0%
   * - Flow setup at SS, func
     - +65.8 ps (sign-off)
     - +39.7 ps
     - +43.5 ps
   * - Flow hold at FF
     - +8.1 ps (sign-off)
     - +8.9 ps
     - +9.6 ps
   * - Static drop, VDD / VSS
     - 0.35% / 0.45%
     - 0.34% / 0.52%
     - 0.19% / 0.26%

A whole sign-off run of this layout, at ``704ad0f`` from a checkout of
its own, passed 25 checks and failed two::

    FAIL  gatesim      23 of 24 items passed, 1271 s
            fail final/test=tap: fails from seed2, seed3: %Error: hje_tag_free_list.sv:116: Assertion failed in neuquen_hje_tb.dut.u_front.g_tags[0].u_tag_free_list.no_double_release
    FAIL  ir           1 of 2 items passed, 1439 s
            fail drop/VSS: 0.52443 % (at most 0.5), 3.67 mV at clkbuf_2_3_0__05947_ (93.798, 27)

The tag list's checks were armed from the first reset on and stayed
armed in test mode. In the TAP test the partition's chains shift, its
results carry chain bits, and the front then releases tags twice. The
interface leaves that state undefined until the core reset that ends
test mode, so ``c794aa2`` moves both checks beside the top's other
checks, disarmed from test mode until that reset. Synthesis gives the
same netlist.

The drop lay at a clock buffer where a row begins beside a bank, 4.2 um
of M2 rail from the next M5 strap. ``fcba394`` puts the partition's M5
pairs every 2.7 um. ``signoff run --only ir,gatesim`` on that layout then
passed both::

    PASS  gatesim      24 of 24 items passed, 685 s
    PASS  ir           2 of 2 items passed, 754 s

An earlier whole run at ``d048430`` read an unfinished testbench change
from the working tree, failed ``mutants`` on it, and is not counted. The
signed run of this outline is the one of the release build (run record
release 1.0).
