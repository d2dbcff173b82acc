.. ======================================================================
.. table_partition_07_signoff.rst : pins 0.2 um long, PASS
.. ======================================================================

=============================================
table_partition 07: pins 0.2 um long
=============================================

The top's second whole sign-off (run record neuquen_hje 09) found an
M4 end-of-line keep-out marker at one result pin of each partition
(``rsp_row[20]``). The partition's router had reached that pin with a
V3-V4 stack 7 nm inside its 84 nm shape, so the via's M4 enclosure lay
outside the pin, inside the keep-out of the top wire that ends on it::

    - rsp_row[20] ( PIN rsp_row[20] ) ( output3054 Y ) + USE SIGNAL
      + ROUTED M4 ( 117909 91932 ) ( 117988 * )
      NEW M3 ( 117909 91932 ) VIA34

Commit ``d0ac516`` places the pins 0.2 um long, still one on every
second M4 track. The layout was rebuilt from the floorplan and routes
clean. ``signoff run signoff/table_partition.toml -j 4 --record`` at
``d0ac516`` passed every check in 27 minutes::

    PASS  routing      6 of 6 items passed, 629 s
    PASS  slack        54 of 54 items passed, 819 s
    PASS  ir           2 of 2 items passed, 1274 s
    PASS  drc          3 of 3 items passed, 1517 s
    PASS  gatesim      24 of 24 items passed, 1559 s
    PASS  mutants      2 of 2 items passed, 1632 s
    SIGNOFF PASS table_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures, now in ``runs/signoff.csv``, are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06 (``f9b8d9b``)
     - Run 07 (``d0ac516``)
   * - Setup slack at SS
     - +52.9 ps
     - +65.8 ps
   * - Hold slack at FF
     - +8.2 ps
     - +8.1 ps
   * - Static drop, VDD / VSS
     - 0.35% / 0.47%
     - 0.35% / 0.45%
   * - Utilization
     - 57.0%
     - 56.8%
   * - Power at the workload
     - 36.0 mW
     - 35.9 mW
   * - Mutants, lines and branches
     - 90%, 100%, 100%
     - 90%, 100%, 100%

The utilization still misses the specification's 52% (pending row
``table_partition_utilisation``).
