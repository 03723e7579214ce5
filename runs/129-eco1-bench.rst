.. ----------------------------------------------------------------------
.. 129-eco1-bench.rst
.. Bench of the result stall flags ECO
.. ----------------------------------------------------------------------

=====================================================
129 Bench of the result stall flags ECO
=====================================================

1. Run
======

Release 2.1 reads 0x494D4502 in ``ID`` and gives the result stall flags
in ``STATUS`` bits 3 and 4 (interface document, section 4.3). The bench
patch ``eco/eco1_stall_flags_bench.patch`` checks them inside the twelve
existing runs, as eco/README.rst lists. Both patches applied without
fuzz with ``make eco-sources ECO_NAME=eco1``, and the patched model
changed only the range edge case. Sign-off's lock, design and bench
checks on ``signoff/ime_1250_eco1.toml`` passed on the patched RTL
(runs/excerpts/129-eco1-function.txt)::

    PASS  bench        15 of 15 items passed, 68 s
    figures: bench_mb_cycles=4182 bench_search_latency_cycles=11 bench_crossing_latency_cycles=3

The twelve runs also passed in the simulator, and so did the late stop
top (``tests/late_stop_tb.sv``) around the patched bench and the vectors
run at 8 columns (``make eco-columns8`` with ``ECO_COLUMNS8_CASE=range_edges``).
The stall reads of the vectors run give, in Verilator::

    stall flags 01 after a stall in the first frame, cycle 50029
    stall flags 10 during the frame after a stall, cycle 102765
    stall flags 11 after a stall in the second frame, cycle 111363
    stall flags 11 in the first cycle after the AXI reset, cycle 111379
    stall flags 00 in the first cycle after the core reset, cycle 111405

The sink stops add cycles only to the runs that stall. The cycles of
each run with the release 2.0 bench and with the patched bench are
given below. The twelve runs took 11.1 s of simulation together.

================  ==============  ==============
Run               Release 2.0     Patched bench
================  ==============  ==============
``backpressure``  45,207          45,223
``axi_reset``     26,907          34,709
``vectors``       115,973         129,545
other runs        equal           equal
================  ==============  ==============

2. Cause and fix
================

The first version of the ``axi_reset`` run asserted the AXI reset 1,000
cycles after the first beat of macroblock 1 reached the stopped sink,
expecting macroblock 2 to be in search by then. Beats 0 and 1 of a
macroblock leave after the pass of reference 0, half way through its
search, so the reset landed in macroblock 1 and the row lost macroblock
2 (``result beat 8 never came``). The run now reads ``STATUS`` until
bits 15:8 give macroblock 2 and asserts the reset 1,000 cycles later.

3. Faulty copies
================

The patched bench was run in Verilator on the release 2.0 RTL and on
six copies of the patched RTL with one fault each. The results are
given below.

===========================================  ================  ==============================================
RTL                                          Failing runs      First error
===========================================  ================  ==============================================
Patched RTL                                  none              .
Release 2.0                                  ``backpressure``  ``stall flags 00 after a long sink stop,
                                             ``axi_reset``     expected 01``, ``read of 000 gave 494d4501,
                                             ``registers``     expected 494d4502``
                                             ``vectors``
Bit 4 kept at a frame-start take             ``vectors``       ``stall flags 00 during the frame after a
                                                               stall, expected 10``
Both flags cleared by the AXI reset          ``axi_reset``     ``stall flags 00 in the first cycle after the
                                             ``vectors``       AXI reset, expected 01``
Bit 3 cleared by every take                  ``backpressure``  ``read of 008 gave 00000000, expected
                                                               00000008``
Bit 4 kept by the core reset                 ``vectors``       ``stall flags 10 in the first cycle after the
                                                               core reset, expected 00``
Flags read as 0 while the core is in reset   ``vectors``       ``STATUS read at the core reset edge gave
                                                               flags 00, answer 0, expected 11``
Bit 3 set while the row is aborting          none              .
===========================================  ================  ==============================================

4. Coverage and mutants
=======================

``make eco-function ECO_NAME=eco1`` passed with 99.4% of lines and
99.2% of branches, and every line of the flag logic was reached. The
mutants step caught 29 of 30 over all modules and 19 of 20 in control
logic, after one control mutant had been proved equivalent and redrawn.
No mutant fell in the flag logic. Both survivors are those of earlier
releases, the estimator's clock gate enable stuck at 1 (run 009) and the
reset value of ``drain`` in search control (run 124). A second draw
(``--seed 2``) caught 28 of 30 and 19 of 20, again with no mutant in
the flag logic. Its three survivors lie outside the ECO (the AXI reset
synchronizer's first stage, a bit of the current buffer's deviation sum
and the window buffer's read-back start).

5. Not checked
==============

The copy whose flag is set while the row is aborting passed every run.
In the ``axi_reset`` run the cut row fills the result queue, but the
copy's bit 3 stays clear, so the aborting term was not seen to act at
the ports. A read taken at the edge of a set or of a frame-start take
is not checked, because neither edge shows at the ports, and only the
clearing edge of the core reset is. The late stop top reads the locked
cases, since its plusargs give no case folder, which is correct only
while the ECO leaves the workload case as it is. The gate-level runs
were not made.
