.. ======================================================================
.. neuquen_hje_05_frozen_vt.rst : frozen netlist to global route, two Vt mixes
.. ======================================================================

=============================================
neuquen_hje 05: frozen netlist and Vt mix
=============================================

The frozen RTL (``792229e``) was taken through ``make grt-neuquen_hje``
twice, in build folders of their own, against the routed partition's
views: once with LVT alone, as the Makefile builds it, and once with
``FLAVOURS="L SL"``, which lets synthesis and repair use SLVT cells. The
top netlist has 44,061 cells; the registered work terms of the branch
gates and the front end's shorter paths took the worst global-route
slack from -137.7 ps (run 04) to -49.0 ps with LVT alone.

The worst ends of the LVT run are an inferred clock gate's enable and
the tag free lists, and most of what they miss is clock skew, not
logic: the capturing registers sit behind leaf clock gates and are
clocked 36 to 109 ps before the launching ones::

    clockgate$_663/ENA  from u_front.u_key_decoder.bundle_length[39]  slack -49.0  skew -109.4  logic 591.8
    u_front.g_tags[1].u_tag_free_list.head_word[3]  from bundle_key[178]  slack -37.1  skew -36.5  logic 649.2

SLVT cells took 17.0% of the cells (the limit is 25%) and gained 11 ps
of worst slack and 5.3 ns of total slack. The remaining ends were again
skew-bound (-75 to -86 ps), so the Vt mix alone does not close the top;
the layout stays LVT, and the skew of the gated branches is the open
cause.

Placed with ideal clocks, before the tree, the LVT run read -116.2 ps
in func, mbist and tap (total -53.4 ns) and +655.4 ps in shift, with
hold at -8.5 ps before repair. The table below gives the func mode at
SS after global route.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold FF (ps)
     - SLVT share
   * - LVT
     - -49.0
     - -8,806.8
     - +10.0
     - 0.0%
   * - LVT and SLVT
     - -38.0
     - -3,516.9
     - +9.6
     - 17.0%

Neither run was routed in detail; both global routes ended with every
gcell edge within its full track count.
