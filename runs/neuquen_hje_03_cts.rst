.. ======================================================================
.. neuquen_hje_03_cts.rst : clock trees, memory clocks and hold repair
.. ======================================================================

=========================================
neuquen_hje 03: clock tree
=========================================

The clock tree stage (``make cts-neuquen_hje``) takes the memories' clock
pins off their nets, builds the trees of clk and tck with a skew bound of
30 ps, hangs each memory on a leaf of the register tree, reads the
constraints again behind the tree, and repairs setup and hold at SS and
FF together. The partitions' clk pins are sinks of the tree with the
insertion delay of their SS view (146 to 198 ps): their pins are reached
at 166 to 181 ps, against some 390 ps at the top's flops.

In the first run each memory took the leaf nearest its pin among all the
sinks of its former net. These were mostly the leaf clock gates of the
emission branch, which stand high in the tree, so the output buffer bank
0 was clocked at 142 ps, against 380 to 430 ps at the flops around it.
Only the flops of the former net now count, and the memories are clocked
at 406 to 439 ps.

The hold repair then inserted 8,797 buffers on the 51,959-cell netlist,
3,669 of them ending at SI pins. The chains had been cut by location
alone, so neighbours often hung on different parts of the tree. With the
flops walked gate group by gate group, 190 scan inputs needed hold
buffers, and most of the rest are at the memory inputs, which want about
50 ps of hold.

The table below gives the hold repair on the 51,959-cell netlist.

.. list-table::
   :header-rows: 1

   * - Chain order
     - Hold buffers
     - Ends at SI pins
     - Setup SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
   * - by location
     - 8,797
     - 3,669
     - -202.0
     - +9.5
     - +0.9
   * - by leaf clock gate
     - 5,235
     - 190
     - -220.4
     - +16.5
     - +3.5

On the final 44,262-cell netlist and 62.7 um spine the tree of clk has
11,009 sinks, 1,287 buffers and 26 mm of wire, and the repair inserted
3,660 hold buffers. The registers lie 91 ps apart by the timer, derates
included. The tree reaches the branch gates some 280 ps before the last
register, which costs the enables of the branch gates that much. On the
48.7 um spine this made the enable of the emission gate the worst path
(-224.5 ps)::

    [WARNING CTS-0927] clk reaches a clock gate or divider 278.9 ps before its last register.
     401.99 source latency u_emission.u_buffer.read_pending$_DFF_P_/CLK ^
     -87.05 target latency u_gate_emission.u_icg/CLK ^

The table below gives the timing of each mode after the repair, with
propagated clocks, on the final netlist and spine.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS (ps)
     - TNS SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
   * - func
     - -60.7
     - -22,655
     - +15.6
     - +10.0
   * - shift
     - +379.9
     - 0
     - +15.6
     - +10.0
   * - mbist
     - -60.7
     - -22,655
     - +15.6
     - +10.0
   * - tap
     - -60.7
     - -22,655
     - +15.6
     - +10.0

The setup repair closed most of the placed misses, and the rest are the
RTL paths of the front end and the emitter. Clock gate enables were not
pulled back by useful skew, and the partition's paths are timed by its
views only.
