.. ======================================================================
.. table_partition_01_scan.rst : scan chains and the scan output budget
.. ======================================================================

=========================================
table_partition 01: scan chains
=========================================

The scan stage (``make scan-table_partition``) read the placed database,
removed the tie cell and buffers that drove ``scan_out`` in the synthesized
netlist, and stitched the 5,690 SDFH flops into eight chains. The flops
were cut into eight bands of equal count from south to north, and each
chain runs west through the south half of its band and back east through
the north half, so that both ends lie near the pins on the east edge. A
DLLx1 lockup latch on the gated clock ends each chain, and every port got
a buffer (614 inputs, 182 outputs), because sign-off wants one at each
port that switches.

Chains 1 and 3 hold 712 flops and the other six 711. Every SDFH passes
its bit on from QN, so the chains of odd length invert (0, 2, 4, 5, 6
and 7) and those of even length do not. The hand-off file
``views/table_partition_scan_chains.txt`` is traced from the final
database and lists the cells in shift order with the polarity of each.

With ideal clocks the stage read 111.5 ps short at every ``scan_out``
pin in the func mode::

    454.5  454.5   clock clk (fall edge)
     48.8  503.3 v scan_lockup_1/Q (DLLx1_ASAP7_75t_L)
     35.0  538.3 v output3095/Y (BUFx2_ASAP7_75t_L)
   -454.5  427.5   output external delay
           -111.5   slack (VIOLATED)

The latch launches on the falling edge, and the top captures on the next
rising one, so the scan output has half a period. The constraints gave
the top half the period as well, which left the latch nothing. The
output budget of ``scan_out`` is now 30% of the period for the top
(``constraints/table_partition_common.sdc``, with ``output_pct`` in
``signoff/table_partition.toml`` to match), which leaves the latch and
its port buffer 20% of the period less uncertainty. In shift that is
3 ns for the top and 2 ns for the partition.

The table below gives the worst setup slack at SS with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - scan_out budget
     - Worst setup (ps)
     - Worst endpoint
   * - before
     - 50% of the period
     - -111.5
     - ``scan_out[6]``
   * - after
     - 30% of the period
     - +44.2
     - ``way_valid[98][0]/D``

Sign-off does not trace chains, so the routed netlist was flushed in a
zero-delay simulation (Icarus, cell models made from the TT Liberty, the
project's clock gate and bank models) with 1,500 random bits on every
``scan_in``. Each ``scan_out`` gave back its input delayed by the length
and with the inversion that the chain file states (711 and inverted, or
712 and not inverted). The testbench of that flush is not part of the
project, and shift at speed with delays was not simulated.
