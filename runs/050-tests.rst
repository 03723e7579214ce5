.. ----------------------------------------------------------------------
.. 050-tests.rst
.. Long row, mutant survivors, scan_out and coverage
.. ----------------------------------------------------------------------

======================================
050 Tests on the frozen RTL
======================================

1. Runs
=======

``make function SIGNOFF_THREADS=4`` ran at commit 3384b87 on the RTL of
commit 25cd675, with coverage now in the target, and passed all five of
its checks in 9 min 57 s::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 29 s
    PASS  bench        15 of 15 items passed, 157 s
    PASS  coverage     3 of 3 items passed, 209 s
    PASS  mutants      2 of 2 items passed, 592 s
            note: survivor 15 (all): rtl/clock_gate.v:13: u_estimator_clock_gate.enable stuck at 1 at pin ENA of u_estimator_clock_gate.u_icg
            note: survivor 94 (control): rtl/search_control.v:381: bit 2 of a constant inverted in 'if (reset) begin', in the logic of u_search_control.drain (Yosys's $mux, pin A, bit 2 of 4)
    figures: bench_mb_cycles=4182 bench_search_latency_cycles=10 bench_crossing_latency_cycles=3
    SIGNOFF PARTIAL ime (not signed off): 5 passed; not run: gatesim, size, equiv, rtl, ...

The reference is the same command's checks at commit 97907ae, the last
commit before this work. Its design, bench and mutants checks took
7 min 35 s at 4 threads, and its coverage figures come from a separate
run of that commit with coverage added.

The figures of both runs are compared below.

==================================  ===============  ===============
Figure                              Commit 97907ae   Commit 3384b87
==================================  ===============  ===============
Mutants caught, all modules         28 of 30 (93%)   29 of 30 (97%)
Mutants caught, control logic       19 of 20 (95%)   19 of 20 (95%)
Lines covered                       935 of 939       935 of 939
Branches covered                    432 of 435       432 of 435
Bench runs                          12               12
Bench time, all runs                2.9 s            12.7 s
``make function``, 4 threads        7 min 35 s       9 min 57 s
==================================  ===============  ===============

Lines are covered at 99.6% and branches at 99.3%, against 90% each, so
no exclusion was needed. The uncovered items are the statistics read
started while the core is in reset (``rtl/axi_regs.v`` lines 310 to
312), the upper clamp of the running offset (``rtl/stats_estimator.v``
line 233) and a refinement start during seeding (line 262).

2. Long row
===========

No run had a row of more than 128 macroblocks, although a 4K row has
240. The run ``test=long_row`` replaces ``test=row_length``, because the
bench may hold twelve runs. Its case, written by
``model/make_cases.py``, is a frame-start row of 240 macroblocks followed
by the rows of one and two macroblocks that ``row_length`` had. The run
checks every result beat against the model, the stripe and block counts
of each row and the readies after it, ``STATUS`` while macroblock 200 is
searched, and all 240 entries of both statistics memories at the end.
The last block of the long row is held at its last beat, as in the
workload, to measure the search latency.

The port figures of both runs are given below.

==============================  ==================  ===================
Figure                          ``test=workload``   ``test=long_row``
==============================  ==================  ===================
``mb_cycles``                   4,182               4,182
Macroblocks back to back        6                   239
Mean cycles per macroblock      4,182.0             4,182.0
Macroblocks per second          269,010             269,010
``search_latency_cycles``       10                  10
``crossing_latency_cycles``     3                   3
Cycles of the run               39,713              1,029,691
Time of the run                 0.3 s               11.8 s
==============================  ==================  ===================

The long row prints::

    FIGURE mb_cycles 4182
    239 macroblocks back to back, 4182.0 cycles each, 269010 per second at 0.8889 ns
    FIGURE search_latency_cycles 10
    last current beat to first result beat: 2131 cycles
    FIGURE crossing_latency_cycles 3
    972 result beats, 1029666 crossing beats, 1029691 cycles

The sign-off figures still come from the workload run, and the minimum
and maximum over the runs equal it.

3. Mutant survivors
===================

Mutant 12 held bit 7 of the match statistics address at 1. Every row
stayed below 128 macroblocks, so each entry was written and read at the
same wrong address. In the long row, entries 128 to 239 share their
address with entries 0 to 111, and the run now fails on it::

    ERROR 910137000 cycle 1024929: read of 1010 gave 023f84f7, expected 01a82030
    ERROR 910146000 cycle 1024939: read of 1014 gave 7f08824b, expected 20342013

Mutants 15 and 94 survive, because neither can change an output. They
are listed below.

======  =====================================  ==========================================
Mutant  Change                                 Effect
======  =====================================  ==========================================
15      estimator clock gate enable stuck at   the estimator clock runs at every edge
        1 (``rtl/clock_gate.v`` line 13)
94      reset value of ``drain`` 4 instead of  the array clock runs four edges after
        0 (``rtl/search_control.v`` line 381)  every core reset
======  =====================================  ==========================================

Mutant 15 is equivalent for the following reason. The gate enable is
``reset | seed_start | refine_start | busy``, where ``busy`` is high
outside state IDLE, and every register on the gated clock is in
``stats_estimator`` and its divider. At an edge where the enable is low,
the estimator is in IDLE with no start and no reset. The IDLE branch then
loads nothing, ``match_word`` loads only in SMOOTH, and ``divide_start``
is written with 0. In IDLE, ``divide_start`` and the divider's ``busy``
are both 0 already. Reset clears both, and IDLE is entered only from
INVERSE_WAIT, which moves on only when both are 0, or from MATCH_WRITE,
which follows INVERSE_WAIT for one edge. Nothing sets them in IDLE.
Every edge that the gate
removes is therefore one at which no register would change, and the
mutant holds the same registers as the design at every edge. The enable
is latched while ``clk`` is low and is made from registers clocked at
rising edges of ``clk``, so the latched value is the one at the edge. An
asynchronous reset raises the enable itself. Only power differs.

Mutant 94 is equivalent for the following reason. The array clock drives
only ``cost_array``, its columns and ``cost_select``. During the four
extra edges ``searching`` and ``row_valid`` stay low, since the reset
refuses row commands and a search needs a filled window. The registers
of these modules then behave as follows:

- The valid and flag chain (``first_row`` to ``column_valid``,
  ``valid_scaled`` to ``best_update``, ``reference_done``) was reset to 0
  and loads 0 again.
- The registers loaded only under a flag (``tag_hold``, ``block_hold``,
  the best registers, ``chosen_compensated``, ``done_reference`` and both
  predictors) hold.
- The free-running data stages change.

No data stage reaches an output before the next search overwrites it.
Once a search starts, every stage loads at every edge, the three
accumulators of each column restart from zero at the first row of each
pass, and the stages fed by the lambda shadow, the predictors and the
gains settle within three edges. The first pass result is taken at least
16 edges after the search starts. The best registers and the reference
done pulse, which are all that leave the array, therefore take the same
values with or without the four edges.

4. scan_out
===========

The bench had stopped checking ``scan_out``, since the finished netlist
drives it from the chains (runs/008-first-signoff.rst). The interface
document, section 2, now states what it carries in functional mode: tied
low in the RTL and the synthesized netlist, and the inverted output of
the last flop of each chain in the finished block. Every run checks that
``scan_out`` does not move when the inputs change at the falling edge,
which a tie and a flop output both meet, and prints whether it stayed
low. Every run of 3384b87 printed ``scan_out stayed at 0000``.

5. Checks seen to fail
======================

Each new check failed once on a bad input, as listed below. The bad RTL
was a copy outside the repository, built and run as the bench check
builds it, and was not committed.

==============================  =============================================  ==========================
Check                           Bad input                                      Failing runs
==============================  =============================================  ==========================
Statistics entries 128 to 239   mutant 12 in the mutants check                 ``long_row``
``STATUS`` index above 127      RTL copy with bit 7 of the index in            ``long_row``
                                ``STATUS`` tied low
``scan_out`` against the        RTL copy with ``scan_out[0]`` driven by        ``workload``, ``long_row``
inputs                          ``ref_valid``
==============================  =============================================  ==========================

The three failures printed these lines::

    ERROR 910137000 cycle 1024929: read of 1010 gave 023f84f7, expected 01a82030
    ERROR 745080000 cycle 839053: read of 008 gave 00004801, expected 0000c801
    ERROR 20000 cycle 22: scan_out moved from 0000 to 0001 after the falling edge

6. Not checked
==============

The long row was not run on the netlists, because this build folder
holds no finished netlist and the whole sign-off was not run. Its gate
simulation check repeats every run on the synthesized and the finished
netlist from four starts each, so it now simulates the 1.03 million
cycles of the long row eight times, about 26 times the cycles of the
workload run. That time and any limit it meets there are unchecked. The
``scan_out`` check was not run on the finished netlist either. The
workload run drives the block exactly as before, so its power figure
should not move, but the power check was not rerun.
