.. ======================================================================
.. table_partition_04_signoff.rst : whole sign-off of the routed partition
.. ======================================================================

=========================================
table_partition 04: sign-off
=========================================

The routed partition (``build/table_partition/final.def`` and
``final.gds``, from the flow at 976f559) was signed off whole with
``signoff run signoff/table_partition.toml -j 4 --record``, in 27
minutes. Twenty-six checks passed and one failed: ``gatesim``, in all
24 runs, on an assertion of the top's output buffer at time 0::

    [0] %Error: hje_output_buffer.sv:256: Assertion failed in
        neuquen_hje_tb.dut.u_emission.u_buffer.bank_overflow: 'assert' failed.

The check fired from a random start before reset had acted, in RTL of
the top. It was armed only from the first reset in 9cfbd9a, which came
in after the run had built its bench. Run again alone
(``--only gatesim``, 4 minutes), 23 of the 24 runs passed, and one
still fails, on the final netlist only::

    fail final/test=tap: fails from seed1, seed2, seed3, ones:
        %Error: hje_hash_dispatch.sv:170: Assertion failed in
        neuquen_hje_tb.dut.u_front.u_hash_dispatch.g_credit_check[0].credit_range

The TAP test shifts for 300 cycles in SCAN_MODE. In the final netlist
the partition's flops then really shift, so ``issue_valid`` and with it
``req_credit`` take the chain's bits, and the dispatch's credit check,
which stays armed in test mode, sees credits that were never sent. The
synthesized netlist has no chains, so its run passes. The interface
leaves credits undefined after scan and resets the core when SCAN_MODE
is left, so the partition behaves as specified. The check in
``rtl/hje_hash_dispatch.sv`` has to be disabled while test mode is on
and until the reset that follows it; that is RTL of the top and is
left to its owner.

An earlier whole run on the same layout had failed ``sdc`` as well::

    fail input_delay/func: rst_n: no [[timing.port]] gives input_ns
        (the SDC has [0.02, 0.45] ns against the mean clock arrival at SS)

``rst_n`` comes from the reset synchronizer of the top, a register like
the other boundary inputs, so it now takes their entry in
``signoff/table_partition.toml``. The bench of that run did not build
until the top's memory models were named there too.

The table below gives the slack in ps by mode and corner, as sign-off
read it from its own extraction.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +64.1
     - +94.5
     - +111.1
     - +15.5
     - +10.9
     - +7.0
   * - mbist
     - +64.4
     - +94.7
     - +111.3
     - +15.5
     - +10.9
     - +7.0
   * - shift
     - +1882.6
     - +1912.9
     - +1929.5
     - +15.5
     - +10.9
     - +7.0

The other main figures are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Clock latency (mean, SS / TT / FF)
     - 192.8 / 141.0 / 111.5 ps
   * - Clock skew
     - 25.8 ps
   * - Port registers from the mean
     - 19.5 ps
   * - Clock slew at the registers
     - 51.1 ps
   * - Placed cells, cell area, utilisation
     - 23,022, 3,994 um2, 57.1%
   * - Signal wire, vias
     - 201,091 um, 268,069
   * - Router violations, DRC markers judged
     - 0, 0
   * - Power on the workload, of it the banks
     - 35.9 mW, 23.9 mW
   * - Static drop (limit 0.5%)
     - 0.47%, 3.3 mV
   * - Mutants caught (all, control)
     - 86.7%, 95.0%

The static drop leaves 0.03% against its limit. The banks' power is
the 3 mW each that the limits file states, and the drop is fed at the
M6 pins with ideal supplies, so it moves with the top's grid.
Five mutants survived, all in the MBIST engine's last element and
start (``rtl/hje_mbist_engine.sv`` lines 46 to 116), within the bar.
The figures are in ``runs/signoff.csv``. Its bench figures come from
the top's bench, so the record check of this level moves with the top.

Not checked by sign-off: the scan chains (flushed in a simulation of
their own, see ``table_partition_01_scan.rst``), and flat timing with
the top.
