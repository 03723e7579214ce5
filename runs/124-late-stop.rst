.. ----------------------------------------------------------------------
.. 124-late-stop.rst
.. Late sink stops against the surviving result store mutant
.. ----------------------------------------------------------------------

=====================================================
124 Late sink stops in the backpressure run
=====================================================

1. Run
======

The mutants of run 120 left one survivor in the result queue: bit 50
of a stored beat, which is bit 2 of the macroblock index, stuck at 0
where one store slot is read (``rtl/result_queue.v`` line 136). The
bench stops the result sink for long only at result beats 5 and 6, so
the beats that wait in the store belong to macroblocks 1 to 3, and none
has bit 2 of its index high.

2. Bench
========

``tests/late_stop_tb.sv`` is a top around the bench that runs the
backpressure test and stops the sink again for 5,000 cycles at each of
the result beats 14 to 19. Beats of macroblocks 4 and 5 then wait in
the store, and the bench compares them as they drain. A single stop at
beat 14 filled only three of the five slots with such beats, and
copies of the RTL with the fault on slots 1 and 2 passed. With a stop
at each of six successive beats the write pointer starts at a new slot
each time, and a copy with the fault on any one slot fails:

======  =========================================================
Slot    First miscompare
======  =========================================================
0       result beat 20 (mb 5 beat 0)
1       result beat 21 (mb 5 beat 1)
2       result beat 22 (mb 5 beat 2)
3       result beat 17 (mb 4 beat 1)
4       result beat 19 (mb 4 beat 3)
======  =========================================================

``make late-stop`` runs the top on the RTL, where it must pass, and on
the five faulty copies, where each must fail on a beat of macroblock 4
or 5. It is part of ``make ci`` and ``make signoff``, and sign-off runs
the top as an extra bench of ``ime_1250`` for coverage and mutants.
``signoff run signoff/ime_1250.toml --only coverage,mutants`` then
reported the store mutant caught by the new top, and 30 of 30 and 19 of
20 caught (runs/excerpts/124-mutants.txt)::

    23,all,caught,late_stop_tb.test=backpressure,"rtl/result_queue.v:136: bit 50 of 'store[slot]' stuck at 0, ..."


The first version forced ``res_ready`` at a falling edge. Under the
sign-off simulator, on the RTL as its mutation step reads it, the
bench's own copy of ``res_ready`` to the block then raced the force,
and the run failed with ``res_data changed before its transfer`` with
no mutant on. The stops now start and end a quarter period after a
rising edge.

3. Not checked
==============

An extra bench does not count at a release, so the release run still
reports this mutant as a survivor of the locked bench. The other
survivor, the reset value of ``drain`` in search control inverted in
bit 2, keeps the cost array's clock gate open for four more cycles
after a reset, while no search runs. No port shows it, and a test of
the gate's enable would name a signal that the flattened netlist of
the mutation step does not keep, so it has no test.
