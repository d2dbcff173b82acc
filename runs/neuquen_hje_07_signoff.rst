.. ======================================================================
.. neuquen_hje_07_signoff.rst : first whole sign-off run of the top
.. ======================================================================

=============================================
neuquen_hje 07: whole sign-off, first run
=============================================

``signoff run signoff/neuquen_hje.toml -j 4`` ran on the routed top of
commit ``3a96165`` (the frozen RTL, 44,061 cells, the signed-off
partition's views and GDS). It was stopped after 40 minutes, when the
session that started it ended, with these checks done::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 55 s
    PASS  placement    4 of 4 items passed, 72 s
    PASS  structure    7 of 7 items passed, 75 s
    PASS  design       14 of 14 items passed, 82 s
    PASS  crossings    11 of 11 items passed, 301 s
    PASS  grid         7 of 7 items passed, 583 s
    FAIL  lvs          6 of 7 items passed, 778 s
            fail shorts: 7 shorts: _016883_ to _016885_ to net11633 to net2007, _011532_ to net3615, _012156_ to _012157_, net1161 to net2009 to net2015 t
    PASS  coverage     3 of 3 items passed, 998 s
    PASS  power        4 of 4 items passed, 1275 s
    FAIL  ir           1 of 2 items passed, 1575 s
            fail drop/VSS: 2.0126 % (at most 1.9), 14.1 mV at u_partition_2 (58.995, 169.053)
    PASS  equiv        6 of 6 items passed, 2165 s
    PASS  macros       15 of 15 items passed, 2316 s
    PASS  bench        16 of 16 items passed, 2326 s
    PASS  parasitics   3 of 3 items passed, 2415 s
    FAIL  electrical   12 of 25 items passed, 2416 s
            fail slew/func/SS: 46 pins over; worst u_partition_3/req_set[56] 0.4307 ns (at most 0.3198), u_partition_3/req_key[219] 0.4291 ns (at most 0.3
            fail slew/func/TT: 6 pins over; worst u_partition_3/req_key[219] 0.3933 ns (at most 0.3198), u_partition_3/req_set[56] 0.3848 ns (at most 0.31
            fail slew/func/FF: 2 pins over; worst u_partition_3/req_key[219] 0.3749 ns (at most 0.3198), u_partition_3/req_set[56] 0.3627 ns (at most 0.31
            fail slew/shift/SS: 46 pins over; worst u_partition_3/req_set[56] 0.4307 ns (at most 0.3198), u_partition_3/req_key[219] 0.4291 ns (at most 0.
            fail slew/shift/TT: 6 pins over; worst u_partition_3/req_key[219] 0.3933 ns (at most 0.3198), u_partition_3/req_set[56] 0.3848 ns (at most 0.3
            fail slew/shift/FF: 2 pins over; worst u_partition_3/req_key[219] 0.3749 ns (at most 0.3198), u_partition_3/req_set[56] 0.3627 ns (at most 0.3
            fail slew/mbist/SS: 46 pins over; worst u_partition_3/req_set[56] 0.4307 ns (at most 0.3198), u_partition_3/req_key[219] 0.4291 ns (at most 0.
            fail slew/mbist/TT: 6 pins over; worst u_partition_3/req_key[219] 0.3933 ns (at most 0.3198), u_partition_3/req_set[56] 0.3848 ns (at most 0.3
            fail slew/mbist/FF: 2 pins over; worst u_partition_3/req_key[219] 0.3749 ns (at most 0.3198), u_partition_3/req_set[56] 0.3627 ns (at most 0.3
            fail slew/tap/SS: 46 pins over; worst u_partition_3/req_set[56] 0.4307 ns (at most 0.3198), u_partition_3/req_key[219] 0.4291 ns (at most 0.31
            fail slew/tap/TT: 6 pins over; worst u_partition_3/req_key[219] 0.3933 ns (at most 0.3198), u_partition_3/req_set[56] 0.3848 ns (at most 0.319
            fail slew/tap/FF: 2 pins over; worst u_partition_3/req_key[219] 0.3749 ns (at most 0.3198), u_partition_3/req_set[56] 0.3627 ns (at most 0.319
    PASS  corners      17 of 17 items passed, 2420 s
    FAIL  slack        81 of 84 items passed, 2420 s
            fail setup/func/SS: -0.005891 ns (at least 0), u_front.u_key_decoder.bundle_key[174]$_DFFE_PP_/QN to u_front.g_tags[0].u_tag_free_list.head_wo
            fail setup/mbist/SS: -0.005891 ns (at least 0), u_front.u_key_decoder.bundle_key[174]$_DFFE_PP_/QN to u_front.g_tags[0].u_tag_free_list.head_w
            fail setup/tap/SS: -0.005891 ns (at least 0), u_front.u_key_decoder.bundle_key[174]$_DFFE_PP_/QN to u_front.g_tags[0].u_tag_free_list.head_wor

Not reached in that run: routing, drc, clocks, gatesim, mutants, rtl,
sdc, constrained, exceptions, levels and goals. A second run with
``--only routing,clocks,sdc,constrained,exceptions,rtl,levels,goals``
followed. It failed routing, with 248 markers in 8 rules (14 of them
shorts), nearly all at the partitions' pin edges, and passed rtl (6 of
6 items); its timing checks had not ended when the session closed. drc
and gatesim were not run on the top, and the top's mutants come from
the CI run (25 of 30).

The misses and their causes:

- setup, -5.9 ps at SS in func, mbist and tap, 5 ends: the key
  decoder's bundle registers to the tag free lists' head words, whose
  registers sit behind leaf clock gates clocked ahead of the launching
  registers;
- slew, 46 input pins of the east partitions at SS over the 320 ps limit
  (worst 431 ps on ``u_partition_3/req_set[56]``): the broadcast request
  bus crosses the spine with too few repeaters, and the ECO repairs
  setup and hold only, because the design repair on routed wires added
  3,007 buffers against crosstalk and broke the route;
- lvs, 7 shorts at the partitions' pin edges, the same spots as the 186
  router violations: the partition abstract's M4 obstruction covers its
  whole pin column;
- ir, VSS 2.01% against the top's 1.9% share (VDD 1.72%), at
  ``u_partition_2``; with the partition's 0.47% and 1.25 times the
  power, 3.10%, over the 3% target.
