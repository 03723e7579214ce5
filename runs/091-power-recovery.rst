.. ----------------------------------------------------------------------
.. 091-power-recovery.rst
.. Threshold flavours after routing where slack allows
.. ----------------------------------------------------------------------

=========================================
091 Power recovery after routing
=========================================

1. Run
======

A new stage, ``flow/power_recovery.tcl`` (``11_power_recovery``), runs
on the routed database ahead of ``flow/finish.tcl``. The stages up to
detailed routing have exactly the inputs of release 1.0, so ``make
final`` kept the release checkpoints of those stages and ran the new
stage and the finish. The finished layouts were judged with:

- ``make check-clock check-place check-vt check-bus``
- ``signoff run signoff/ime.toml --only power,ir,slack,electrical -j 4 -D final=build/final``
  (layout A, the flow of commit 4a7af90)
- ``signoff run signoff/ime.toml --only slack,electrical -j 4 -D final=build/final``
  (layout B, the flow of commit 18b2fce)
- ``python3 scripts/power_split.py OUT --def OUT/layout/final.def --cells 30``

Layout B differs from layout A only in the slew check of the stage
(section 4), which took 19 more cells back to their routed flavour. The
split of layout A is kept in ``runs/excerpts/091-split-recovery.txt``.

2. Cause
========

Run 090 found every standard cell LVT or SLVT, although most paths have
far more setup slack at SS than the 44.3 ps of the worst one. The kit's
RVT cells have the footprints and pins of their LVT twins, lower leakage
and lower internal energy, and on an earlier layout a swap of every LVT
cell outside the clock tree would have saved 4.3 mW, 9.7% of the
standard-cell power (run 090, section 4).

3. Fix
======

Because a change of flavour keeps every pin where it is, the stage swaps
cells on the routed database without touching a wire, and times each
step on extracted parasitics at SS and FF. A candidate is any LVT or SLVT
standard cell with a twin one flavour higher, except the clock tree
(every cell with a clock on an output, 678 cells), the taps and the port
buffers, which the placement stage holds. Flops are candidates, and a
swapped flop draws less clock pin power.

The cells whose worst setup slack lies above a band take the next higher
flavour (SLVT to LVT, LVT to RVT), for the bands 300, 200, 150, 100, 70
and 50 ps in turn, each band timed anew. After each band every swapped
cell on a setup path under 20 ps at SS goes back to its routed flavour,
until no such path holds one. At the end a swapped register at the end
of a hold path under the hold margin of the repair (10 ps at FF) goes
back, and so does the driver of any net that breaks a slew or
capacitance limit. A margin is lowered to the routed worst slack where
that already lies below it, so the stage never makes the worst slack
worse than it found it or than the margin.

=========  ========  ================  =====================
Band (ps)  Swapped   Back for setup    Worst setup at SS
=========  ========  ================  =====================
300        23,864    0                 +41.1 ps
200        18,600    0                 +41.1 ps
150        9,542     0                 +41.1 ps
100        11,081    0                 +41.4 ps
70         5,908     7                 +23.0 ps
50         2,919     459               +20.1 ps
=========  ========  ================  =====================

No register went back for hold, and 55 drivers went back for slew at
the end of layout B (36 in layout A). The stage changed the flavour of
70,448 cells, as counted in ``build/route/reports/power_recovery.txt``:

============  ========
Flavour       Cells
============  ========
LVT to RVT    69,183
SLVT to RVT   903
SLVT to LVT   362
============  ========

4. Trials
=========

The first build listed RVT among the flavours of every stage and barred
it with ``set_dont_use`` before the recovery. Timed global placement
nonetheless sized its first estimate differently (``repair_design delta
area: 390.744 um^2 (+3.30%)`` against ``331.126 um^2 (+2.80%)`` in the
release), and the layout drifted from there: setup at SS after routing
was +22.6 ps against +41.1 ps, and the clock check of the routed database
failed before the recovery ran::

    clk        slow     10638     219.6     300.2     350.0      80.5      80.0  FAIL

The recovery changed neither clock figure. The stages up to detailed
routing now read the LVT and SLVT views alone (``VT_BUILD`` in the
Makefile, with each stage's libraries listed in ``flow/flow.mk``), so
they rebuild the release layout bit for bit, and the recovery reads the
RVT LEF into the database itself.

Two faults of the stage were found on the way. The revert step first
gave its margin to the timer in seconds where it takes picoseconds, so
it only reverted paths that failed outright, and the drifted layout
ended at +0.2 ps. Later a buffer that went from SLVT to LVT and then to
RVT was only taken back one step, to LVT, and its net still broke the
320 ps slew limit by 2.57 ps (``hold9191/Y``). A cell that goes back now
returns to its routed flavour. Sign-off then failed layout A on one net
that the flow's own check had passed, a swapped hold buffer that drives
three SRAM inputs::

    fail slew/func/SS: 1 pins over; worst hold8914/Y 0.3203 ns (at most 0.32)

The stage's slew check now keeps 20 ps under the limit, which took 19
more cells back (layout B). As RVT cells they drew 0.003 mW in layout A,
so the power of layout B lies within 0.01 mW of layout A's.

5. Results
==========

The split of the workload power at SS before and after is given below,
with the standard-cell leakage on a line of its own (sign-off's power
check and ``scripts/power_split.py``; release 1.0 from run 090).

==========================  ==============  ==============  ==========
Part (mW at SS)             Release 1.0     Layout A        Change
==========================  ==============  ==============  ==========
Clock tree                  5.930           5.883           -0.047
Registers                   16.239          15.322          -0.917
Combinational logic         21.691          19.980          -1.711
Hold buffers                0.392           0.332           -0.060
Standard-cell leakage       1.197           0.461           -0.736
Standard cells              45.449          41.978          -3.471
SRAMs, with their leakage   78.953          78.951          -0.002
Total                       124.402         120.929         -3.473
==========================  ==============  ==============  ==========

The standard cells draw 7.6% less than in release 1.0, against the 5%
sought. Of the 3.47 mW, 2.46 mW is internal power (27.40 to 24.94 mW),
0.74 mW leakage (1.20 to 0.46 mW) and 0.28 mW switching power, because
the RVT input pins are about 3% smaller. The timing and layout figures
are compared below.

==============================  ==============  ==============  ==============
Figure                          Release 1.0     Layout A        Layout B
==============================  ==============  ==============  ==============
Setup at SS (sign-off)          +44.3 ps        +23.2 ps        +23.2 ps
Hold at FF (sign-off)           +9.8 ps         +11.6 ps        +11.6 ps
Hold at TT (sign-off)           +17.3 ps        +21.2 ps        +21.2 ps
Electrical (sign-off)           pass            fail, 1 pin     pass, 13 of 13
Static drop, VDD (sign-off)     1.24% (7.8 mV)  1.23% (7.8 mV)  not run
Setup at SS (flow)              +41.1 ps        +20.1 ps        +20.1 ps
Hold at FF (flow)               +10.5 ps        +11.7 ps        +11.7 ps
``clk`` skew, SS                49.9 ps         49.9 ps         49.9 ps
Least bus stage slack           +43.2 ps (B7)   +20.1 ps (B4)   +20.1 ps (B4)
LVT, SLVT, RVT cells            84,385, 3,811,  15,548, 2,543,  15,564, 2,546,
                                0               70,105          70,086
SLVT share                      4.3%            2.9%            2.9%
==============================  ==============  ==============  ==============

Sign-off passed layout B on slack (42 of 42 items) and electrical (13 of
13)::

    PASS  electrical   13 of 13 items passed, 721 s
    PASS  slack        42 of 42 items passed, 723 s
    figures: period_ns=0.88889 setup_slack_ns=0.02324 hold_slack_ns=0.011607

``make check-clock``, ``check-place``, ``check-vt`` and ``check-bus``
passed on both layouts. The clock figures at SS, TT and FF equal those
of the release within 0.2 ps, because the tree keeps its cells and the
RVT clock pins of the flops load it 3% less. The stage spends the worst
setup slack down to its 20 ps margin, and the bus stages that lay
between 20 and 45 ps now sit near it.

6. Not checked
==============

The DRC, LVS, routing, grid, antenna and clock checks of sign-off did
not run on the new layouts, nor did the RTL and equivalence checks on
the finished netlist or ``make scan-shift``. The stage moves no cell and
no wire, and the fillers keep their places and count (629,919), 313,088
of them now the RVT filler beside RVT cells. The RVT cells carry no
threshold layer in the kit's GDS, and the deck's only rule on those
layers is that they must not overlap (VT.AUX.2), which a cell without
one cannot break. Layout B was timed by sign-off but its power and drop
were not measured again. The hand-off views were not rebuilt.

The FF view of the RVT simple cells holds a non-unate arc of the XOR and
XNOR cells that the SS view lacks, which the timer passes by at FF
(STA-1122). The unate arcs of both views remain, so hold through those
cells is still timed. The stage takes about 14 minutes, most of it in
reading the slack of each candidate for each band.
