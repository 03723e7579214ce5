.. ----------------------------------------------------------------------
.. 090-power-split.rst
.. Workload power of release 1.0 at SS by class
.. ----------------------------------------------------------------------

===========================================
090 Power split of release 1.0 at SS
===========================================

1. Run
======

Sign-off's power and drop checks ran at SS (0.63 V, 100 C) on the
finished layout of release 1.0 (commit 3ab9f81), with the workload's
activity from the simulator on the finished netlist:

- ``signoff run signoff/ime.toml --only power,ir -j 4 -D final=DIR``
- ``python3 scripts/power_split.py OUT --def DIR/ime.def --cells 30 --top 12``

The whole output of the split is kept in
``runs/excerpts/090-split-release.txt``.

2. Classes
==========

The power check writes one row per leaf instance in
``power/instances.tsv``, with the internal, switching and leakage power
and their sum in watts, and lists in ``power/clocks.log`` the registers
(``GROUP sequential``) and the instances whose output carries a clock
(``GROUP clock``). The switching power of a net is charged to its
driver. ``scripts/power_split.py`` gives every instance one class, in
the order of the table below, and adds to each SRAM the macro power of
``signoff/ime.limits.toml``, as sign-off does.

=================  ==========================================================
Class              Instances
=================  ==========================================================
SRAMs              Cells other than standard cells, which must be listed macros
Clock tree         Standard cells with a clock on an output (buffers, gates)
Registers          Other standard cells that sign-off lists as registers
Physical           Fillers and taps, which must draw nothing
Hold buffers       Other standard cells named ``hold*`` by the hold repair
Combinational      Every other standard cell
=================  ==========================================================

The script stops on a line of either log that it does not read, on a
column list other than the six it knows, on an instance whose cell
differs from the DEF, and when its class totals differ by more than
0.01 mW from sign-off's power, clock, sequential, combinational (with
hold buffers and physical cells) and macro figures. Two bad inputs were
tried, a copy of the table with a seventh column and a copy of the clock
log with an unknown group, and both were refused with exit 1::

    power split: .../power/instances.tsv: columns ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w', 'peak_w'], expected [...]
    power split: .../power/clocks.log:101: unread line: GROUP register u_x/y

3. Split
========

The workload draws 124.40 mW at SS, split as below. The standard cells
draw 45.45 mW, the total less the SRAMs.

========================  ==========  ===========  ==========  ==========  =========
Class                     Instances   Internal mW  Switching   Leakage mW  Total mW
                                                   mW
========================  ==========  ===========  ==========  ==========  =========
Clock tree                678         2.390        3.541       0.018       5.948
Registers                 10,729      13.765       2.474       0.260       16.499
Combinational             69,326      10.941       10.750      0.843       22.534
Hold buffers              7,463       0.305        0.087       0.076       0.468
SRAMs                     16          76.469       0.421       2.062       78.953
========================  ==========  ===========  ==========  ==========  =========

With the standard-cell leakage taken out of its classes, the split is as
follows.

==========================  =========  ======
Part                        mW         Share
==========================  =========  ======
Clock tree                  5.930      4.8%
Registers                   16.239     13.1%
Combinational logic         21.691     17.4%
Hold buffers                0.392      0.3%
Standard-cell leakage       1.197      1.0%
SRAMs, with their leakage   78.953     63.5%
==========================  =========  ======

4. Where the standard-cell power goes
=====================================

The 10,410 SDFHx1 scan flops draw 15.80 mW, 13.26 mW of it internal
power, most of that at their clock pins. The clock tree draws 5.95 mW, 3.54 mW of it in
switching the tree's wires and the flops' clock pins, and its largest
drivers are the SRAM clock copies (``clkbuf_sram_*``, BUFx12, about 0.02
mW each). Of the logic, the XOR2x2, MAJx2 and XNOR2x2 cells of the cost
array draw 11.04 mW. The 7,463 hold buffers draw only 0.47 mW, because
their nets toggle little in the workload, so halving them saves about
0.2 mW. Leakage is small at SS, 1.20 mW in the
standard cells, 3.26 mW with the SRAMs.

Every standard cell of the release is LVT or
SLVT. The kit's RVT cells have the same footprints and pins, lower
leakage and lower internal energy. On an earlier finished layout
(86,558 standard cells, 122.94 mW at SS), with its own workload activity
and parasitics, the timer gave the figures below
when every LVT cell outside the clock tree was swapped to RVT, without
regard to timing. They bound what a change of flavour can gain.

==============================  ==============  ==============
Swap (no timing regard)         Combinational   Sequential
==============================  ==============  ==============
None                            27.40 mW        16.60 mW
LVT logic to RVT                24.61 mW        16.56 mW
LVT logic and flops to RVT      24.56 mW        15.15 mW
==============================  ==============  ==============

Logic and flops together would save 4.3 mW (9.7% of the standard-cell
power), 2.2 mW of it internal and 0.8 mW leakage in the logic and 1.2 mW
internal in the flops. The power recovery of run 091 takes as much of it
as setup slack allows.

5. Not checked
==============

The activity comes from a simulation without cell delays, so glitch
power is left out, and the SRAM power is Liberty's plus the
specification's macro power. The bound of section 4 was timed on the
timer's own report groups, not on sign-off's classes.
