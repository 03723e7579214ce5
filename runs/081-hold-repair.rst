.. ----------------------------------------------------------------------
.. 081-hold-repair.rst
.. The finished block with the stage margins of hold repair
.. ----------------------------------------------------------------------

=====================================
081 Hold repair with stage margins
=====================================

1. Run
======

``make final`` rebuilt the block at PNR_THREADS=4 with the hold repair
of commit 8d1087e: margins of 0, 9 and 8 ps in the clock, global route
and routed stages, only the ends under the margin padded, the delay cells
free for hold repair, and the shift mode timed at FF in every repair.
The first build had the padding rule in the stage scripts, and commit
8d1087e moved it into a layout step of its own. A second ``make final``
at commit 18c25c3, and a third after main was merged (commit a02e0eb,
with the overflow guard of the routes), gave the same DEF and netlist
byte for byte.
The finished layout was then checked with ``make hold-buffers``, ``make
check-clock``, ``make check-place``, ``make check-bus`` and ``make
check-vt``, and judged with ``signoff run signoff/ime.toml --only
slack,electrical,clocks -j 4`` and then ``--only power,routing``. Last, ``scripts/hold_compare.tcl`` set
the flow's hold of every endpoint at FF against sign-off's, in both
modes.

2. Cause and fix
================

The margins follow from run 080 and are derived in the block
specification, section 5.1.1. Each repair session reads both SDCs again
after its wires are estimated. Before, the SDC was read ahead of the
wires, so the register at the mean clock arrival, from which the port
budgets count, was picked on a timing with no wires. The shift mode
needs a mode of its own in the session, and the functional constraints
are read again first, because a new first mode drops them.

3. Result
=========

The hold cells of the finished block are counted below by cause and
stage (``make hold-buffers``).

===========================  ==========  ============  ======  =====
Cause                        Clock tree  Global route  Routed  All
===========================  ==========  ============  ======  =====
Register to SRAM input       379         75            26      480
Input port to register       411         152           2       565
Scan path (SI pin)           326         740           90      1,156
Register to register         0           52            0       52
All                          1,116       1,019         118     2,253
===========================  ==========  ============  ======  =====

Of the 2,253 cells, 2,127 are delay cells (897 HB1xp67, 682 HB2xp67, 486
HB3xp67 and 62 HB4xp67) and 126 are buffers. The routed stage found 113 endpoints under
its margin on the extracted wires, one of them at -0.2 ps in both modes::

    corner       setup ps    setup tns      hold ps     hold tns
    slow             23.4          0.0          5.0          0.0
    fast            200.6          0.0         -0.2         -0.2
    shift mode hold -0.2

The difference of hold slack at FF, flow less sign-off, over the
endpoints under 30 ps on the flow's extraction, is given below by mode
and by kind of path.

==========================  ==========  =======  ==========  ===========  ========
Mode, paths                 Endpoints   Median   99th pct.   99.9th pct.  Largest
==========================  ==========  =======  ==========  ===========  ========
func, from input ports      327         1.96 ps  4.04 ps     4.57 ps      4.57 ps
func, others                11,267      0.49 ps  2.43 ps     3.30 ps      4.35 ps
shift, from input ports     377         0.29 ps  2.38 ps     2.92 ps      2.92 ps
shift, others               11,261      0.49 ps  2.43 ps     3.30 ps      4.35 ps
==========================  ==========  =======  ==========  ===========  ========

The worst endpoints at sign-off are SRAM write data inputs, 2.5 ps below
the flow::

    signoff 6.05 flow 8.539 u_window_buffer/gen_slot[4].u_sram_west/u_macro/wd_in[44]
    signoff 6.10 flow 8.616 u_current_buffer/u_bank1/u_macro/wd_in[131]
    signoff 6.10 flow 8.377 u_current_buffer/u_bank1/u_macro/wd_in[240]

The figures of the release and of this run are compared below. Setup,
hold and port skew are sign-off's, the clock figures are ``make
check-clock``'s on extracted wires.

=============================  ==================  ==================
Figure                         Release 1.0         Run 081
=============================  ==================  ==================
Hold cells                     7,463               2,253
Standard cells                 88,196              82,815
Hold cell area                 614.3 um2           160.2 um2
Setup, func, SS                +44.3 ps            +27.6 ps
Hold, func, FF                 +9.8 ps             +6.0 ps
Hold, shift, FF                +9.8 ps             +6.0 ps
Hold, func, SS                 +32.1 ps            +17.4 ps
``clk`` insertion, SS          223.6 to 273.5 ps   225.0 to 272.7 ps
``clk`` skew, SS               49.9 ps             47.7 ps
``clk`` skew, TT and FF        34.3, 33.4 ps       34.2, 31.7 ps
Port registers, SS             10.3 ps             10.4 ps
SLVT share                     4.3%          4.0%
=============================  ==================  ==================

``make check-place`` passed 18 of 18 items, ``make check-bus`` passed
every station and bus stage (tightest B7, +23.4 ps), ``make check-vt``
gave 4.0% SLVT, and the router and antenna checks of the finish stage
found no violation. Sign-off passed slack (42 of 42 items),
electrical (13 of 13) and clocks (13 of 13), with 12.0 ps of port skew
and 23.9 ps of clock-pin slew at TT (runs/excerpts/081-signoff.txt). Its
worst slack in each mode and corner is given below.

=====  ======  ===========  ==========  ===========  ==========
Mode   Corner  Setup, 1.0   Hold, 1.0   Setup, 081   Hold, 081
=====  ======  ===========  ==========  ===========  ==========
func   SS      +44.3 ps     +32.1 ps    +27.6 ps     +17.4 ps
func   TT      +142.0 ps    +17.3 ps    +153.2 ps    +11.1 ps
func   FF      +193.5 ps    +9.8 ps     +199.9 ps    +6.0 ps
shift  SS      +808.7 ps    +32.1 ps    +802.8 ps    +17.4 ps
shift  TT      +834.5 ps    +17.3 ps    +830.7 ps    +11.1 ps
shift  FF      +846.4 ps    +9.8 ps     +843.7 ps    +6.0 ps
=====  ======  ===========  ==========  ===========  ==========

The worst setup path at SS runs inside the cost array and holds no hold
cell. The setup repairs aim at a margin of 0 ps and stop once it is met,
so setup at SS follows where the global route repair started (+19.9 ps
here, +5.4 ps in the release, which that repair then raised to +30.1 ps).

``signoff run signoff/ime.toml --only power,routing -j 4`` passed power
(3 of 3 items), at SS. Summed from its per-instance report, the 2,253
hold cells draw 0.055 mW of the 95.8 mW of the standard cells (6.8 uW of
it leakage). The release run judged power at TT, where its 7,463 hold
buffers drew 0.49 mW of 105.1 mW.
Routing passed 6 of 6 items with no router violation, on 683,337 um of
wire (699,574 um in the release), so the delay cells found pin access
wherever the repair put them.

The clock check now holds skew to 70 ps. Run with a 40 ps bound on this
layout it failed as it should::

    clk        slow     10638     225.0     272.7     350.0      47.7      40.0  FAIL

4. Not checked
==============

Only the slack, electrical, clocks, power and routing groups of sign-off
ran. DRC, LVS, antenna, IR drop and the logic checks were not run on
this layout. The input
port and SRAM levers of the clock tree were left as they are: the input
port registers are not clocked earlier, and the SRAMs keep the level of
release 1.0. Setup at SS fell by 16.7 ps against the release, still met.
