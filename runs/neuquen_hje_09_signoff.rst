.. ======================================================================
.. neuquen_hje_09_signoff.rst : second whole sign-off of the top
.. ======================================================================

=============================================
neuquen_hje 09: whole sign-off, second run
=============================================

``signoff run signoff/neuquen_hje.toml -j 4 --record`` ran to the end on
the layout of commit ``c5423ba`` (signed at ``cbc3ede``, which changed
only the pending list), with the partition of ``f9b8d9b``. It took 90
minutes. Twenty-six checks passed and three failed::

    PASS  lvs          7 of 7 items passed, 673 s
    PASS  slack        84 of 84 items passed, 1960 s
    PASS  ir           2 of 2 items passed, 2120 s
    FAIL  electrical   17 of 25 items passed, 1942 s
            fail slew/func/SS: 6 pins over; worst load_slew19352/A 0.423 ns (at most 0.32), _65046_/A2 0.3739 ns (at most 0.32)
    FAIL  routing      5 of 6 items passed, 2267 s
            fail rules/Lef58EolKeepOut/M4: 8 in .../routing/violations.txt: _11972_ and inst:u_partition_0 at 117.903 91.920 um, ...
    PASS  gatesim      24 of 24 items passed, 3568 s
    PASS  clocks       32 of 32 items passed, 4103 s
    FAIL  drc          3 of 4 items passed, 5218 s
            fail rule/M5.W.3: 204 of 'M5 horizontal width may not be an even integer multiple of its minimum width' at (170.18, 115.53) in neuquen_hje, ...; stock blocks have none
    PASS  mutants      2 of 2 items passed, 5385 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL neuquen_hje (not signed off): 26 passed; failed: routing, drc, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Against run 07, lvs, slack, IR, clocks, gatesim and mutants now pass,
and the checks that had not ended (clocks, sdc, constrained,
exceptions, levels) and those not reached (drc, gatesim) have run. The
figures are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07 (``3a96165``)
     - Run 09 (``c5423ba``)
   * - Setup at SS
     - -5.9 ps
     - +16.7 ps
   * - Hold at FF
     - met
     - +12.4 ps
   * - Slew misses at SS
     - 46 pins
     - 6 pins
   * - Router markers, lvs shorts
     - 248, 7
     - 8, 0
   * - Static drop, VDD / VSS
     - 1.72% / 2.01%
     - 1.31% / 1.70%
   * - Worst register clock slew at TT
     - 87.9 ps (earlier run)
     - 37.9 ps
   * - Power at the workload
     - 187 mW
     - 187.3 mW
   * - Mutants caught
     - 25 of 30
     - 26 of 30

The three failures had one cause each.

* Slew. The six pins sat on nets that the ECO's own route had made: a
  repair buffer placed 47 um from its driver, and a rebuffering INVx1
  driving 39 um. The ECO now works in rounds and upsizes the drivers of
  the pins that still miss (commit ``af0a21a``).
* Routing. At one result pin of each partition, the partition's router
  had put a V3-V4 stack 7 nm inside the 84 nm pin, and the via's M4
  enclosure stood outside the pin shape, where the keep-out of the top
  wire that ends on the pin reaches. The partition's pins are now
  0.2 um long (commit ``d0ac516``).
* DRC. The memory grid joins the memories' M4 straps to M7 with stacked
  arrays of as many cuts as fit, and an array of five cuts at 78 nm
  gives an M5 pad 336 nm wide, an even multiple of M5's least width,
  which the deck bars. Which crossings hold five cuts depends on where
  the straps fall, and the next outline (319.194 um wide, with the
  0.2 um partition pins) has none: its grid holds arrays of one, three,
  four, six and seven cuts at the memories. A memory grid at an 80 nm
  cut pitch, at which no array spans an even multiple, was tried on that
  outline, but its ECO route left 33 router violations and -3.7 ps at
  SS, and there was no time to find why; the 78 nm pitch stays, and the
  dependence on the outline stands as a weakness of the grid script.

The deck ran on 148 of the die's 736 windows; 375,906 markers lay in 18
rules that stock blocks also break and are not judged.
