.. ======================================================================
.. table_partition_10_mbist_bench.rst : MBIST run length and rise fault
.. ======================================================================

=================================================================
table_partition 10: MBIST run length and a rising coupling fault
=================================================================

The release build's mutant runs left three survivors in the
partition, all in the MBIST engine::

    note: survivor 19 (all): rtl/hje_mbist_engine.sv:46: u_mbist.element[2] inverted in 'element == ELEMENT_LAST', in the logic of u_mbist.single_op
    note: survivor 20 (all): rtl/hje_mbist_engine.sv:50: u_mbist.single_op stuck at 0 in 'single_op || second_op', in the logic of u_mbist.last_op_here
    note: survivor 24 (all): rtl/hje_mbist_engine.sv:116: u_mbist.start stuck at 0 as the condition of 'else if (start) begin', in the logic of u_mbist.fail

Mutant 20 doubles the first and the last March element, so the run
takes 3,072 cycles in place of 2,560 but finds the same faults. The
bench polled done every 400 cycles with no bound on the run length.
Mutant 19 drops the read of the first ascending element and reads
twice in the last one, so the run length stays, and every fault of the
memory models was also found by another element.

The bench now gives the run length a window when nothing is in flight:
done must be clear at a capture 1,700 cycles after the instruction and
set at a capture 2,900 cycles after it, which the interface
specification, section 8.3, states as 2,000 cycles and 2,900 cycles
and two ``tck`` periods. On the RTL the controller's done rose 2,565
cycles after the instruction. The memory models take a third fault,
``+ram_rise=TOKEN``: a write that raises word 20 from all zeros sets
word 40 to all ones, which only the first ascending element's read
finds (design specification, section 8.3). Each of the three
``mbist_fault`` runs of the bench adds it in one memory of another
kind.

With the engine of mutant 19, 20 and two more of its kind written by
hand into every engine, the ``mbist_fault`` run of the bench failed::

    m19:  ERROR cycle 4732: MBIST fail flags 044c4, expected 044c6
    m20:  ERROR cycle 4732: MBIST not done 2900 cycles and two tck periods after the instruction
    m21:  ERROR cycle 3543: MBIST done less than 1700 cycles and four tck periods after the instruction
    m105: ERROR cycle 1871: MBIST done at the first poll

The first bench change had only the late poll, and the sign-off mutant
run then drew two other survivors of the engine, 21 (done at the end
of the first ascending read element) and control mutant 105 (done
inverted). The bench had caught both before only because an early poll
read incomplete fail flags. The early poll catches them again.

Sign-off runs limited to design, bench and mutants, on the development
build:

.. list-table::
   :header-rows: 1

   * - Level
     - Release build, ``e8f5dca``
     - With the new tests
   * - table_partition, all / control
     - 27 of 30 / 20 of 20
     - 29 of 30 / 20 of 20
   * - neuquen_hje, all / control
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20, the same survivors

Mutant 24 survives. It stops the start of a run from clearing the
fail flags and done, but a run can only start after MBIST_RUN is
loaded, and leaving MBIST_RUN resets the core, which clears them too.
No port or specified behaviour can show it.
