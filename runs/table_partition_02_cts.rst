.. ======================================================================
.. table_partition_02_cts.rst : clock tree and repair at SS and FF
.. ======================================================================

=========================================
table_partition 02: clock tree
=========================================

The clock stage (``make cts-table_partition``) takes the four banks'
clock pins off the gated net, builds the register tree behind the root
clock gate with clock wires estimated on M5 and a skew bound of 30 ps,
and then hangs each bank on the leaf buffer nearest its clock pin. The
constraints are read again once the tree stands, so that the port
budgets count from the mean arrival at the registers, and setup and hold
are repaired with the SS and FF views loaded together, hold to a margin
of 10 ps.

The tree has 279 buffers on five levels over 5,698 sinks (5,690 flops
and 8 lockup latches). The tree builder reported::

    [INFO CTS-0901]  Latency 204.7 - 210.1 ps, skew 5.5 ps, largest slew at a register 32.4 ps, wire 6481 um
    [WARNING CTS-0928] By the timer the registers of clk lie 35.9 ps apart, over all ways and edges, derates included.
    bank u_bank_1.u_ram on clknet_leaf_40__05947_, 25.1 um from its driver

The banks come about 30 ps after the mean of the flops at SS (up to
234 ps for ``u_bank_1``, whose nearest leaf lies 25 um away). That costs
the read paths nothing that was needed, and it gives the bank inputs
hold slack.

Before repair the clock gate's enable missed setup by 53 ps at SS. Its
inputs (``rst_n``, ``req_wake``, ``mbist_select``) count from the mean
arrival at the registers, 216 ps after the root, while the gate itself
is clocked at the root, 14 ps in::

    215.8  215.8   clock network delay (propagated)
    450.0  665.8 ^ input external delay
     86.0  898.3 v _20270_/Y (OR5x1_ASAP7_75t_L)
     14.3  923.3   clock network delay (propagated)
    -47.7  848.6   library setup time
            -53.0   slack (VIOLATED)

Sizing along that cone closed it. Hold repair then padded 799 ends, most
of them the direct QN to SI links of the chains, with 875 buffers.

The table below gives the worst slack in ps of the func mode before and
after repair (placement estimates).

.. list-table::
   :header-rows: 1

   * - Step
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
     - Hold TNS SS
   * - tree built
     - -53.0
     - +95.5
     - -28.7
     - -19.8
     - -1178.4
   * - repaired
     - +36.5
     - +95.6
     - +11.4
     - +10.0
     - 0.0

The shift mode had 1,855 ps of setup and the same hold, and the mbist
mode followed the func mode within 1 ps. Cell area grew from 6,694 to
6,806 um2 (57% of the core).
