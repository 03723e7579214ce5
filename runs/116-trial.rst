.. ----------------------------------------------------------------------
.. 116-trial.rst
.. First trial of the 1.25 GHz grade
.. ----------------------------------------------------------------------

================================================
116 Trial layout at 800 ps
================================================

1. Run
======

The folded RTL of release 1.2 (run 115), still without port registers,
was synthesized and laid out at 800 ps in the outline, pins and M9
straps of release 1.2, with the spare islands placed before global
placement. The aim was to find the paths that the period breaks before
the RTL changed, and to take the spare cells through sign-off's logic
and timing checks.

2. Placement
============

The margin that placement must keep is what release 1.1 lost from
placement to sign-off. Its clean rebuild of run 112 placed at +54.5 ps
(``build/place/reports/timing.txt``) and signed off at +17.8 ps, a loss
of 36.7 ps, so placed setup at SS must be +36.7 ps or more before
detailed routing.

The first placement read -7.1 ps at ``ref_ready``, and every unit's worst
path was listed (``flow/detail_place.tcl`` now reports all units, not
only the failing ones). With the islands in and placement repairing to
45 ps it gave the figures of the first column below.

=====================  ==================  ==================
Unit, worst path ps    Synthesis at 15%    Synthesis at 25%
=====================  ==================  ==================
``u_search_control``   27.8                33.1
``u_cost_array``       30.7                62.8
``u_current_buffer``   32.4                58.8
``ref_ready``          33.7                20.6
``u_window_buffer``    36.4                44.1
``u_cost_select``      43.6                81.6
``u_crossing_west``    46.0                67.6
Synthesized cells      77,828              79,656
SLVT share, synthesis  23.7%               25.3%
=====================  ==================  ==================

The worst register path of ``u_search_control`` starts at the
``ref_valid`` input, and ``ref_ready`` is a port path, so both were left
to the port registers (run 117). The cost array's worst path is the
absolute difference and first adder level of a lane, 704.8 ps of logic
built from ripple chains of majority gates, some LVT. Synthesis had
taken 15% beyond the constraints' derate and had met its own estimate
with no slack to spare, so the placed paths fell short of the 36.7 ps.
At 25% it built the lanes, the multipliers of the current buffer and
the window sums faster (1,828 more cells, 1.6 points more SLVT), and
every register path of the core kept 44 ps or more at placement. No
station was needed.

3. Layout and sign-off checks
=============================

The 25% netlist went through the whole flow in 8 minutes. The router's
last pass left no violation, and the flow's own timing read +8.2 ps of
setup at SS and +8.2 ps of hold at FF. The power recovery moved 63,433
cells from LVT to RVT, and SLVT ended at 6.1% of 87,806 cells. The
hold buffers numbered 2,822 (``make hold-buffers``).

Sign-off's logic and timing checks were run on this layout with
``--only rtl,equiv,structure,gatesim,slack,clocks,constrained,sdc,exceptions``
(14.5 minutes).

===========  ======  ==================================================
Check        Result  Note
===========  ======  ==================================================
rtl          PASS    7 of 7
equiv        PASS    6 of 6
gatesim      PASS    24 of 24, spare gates included
slack        PASS    setup +13.1 ps at SS, hold +7.9 ps at FF
clocks       PASS    skew 28.3 ps, port registers 20.7 ps
sdc          PASS    20 of 20
exceptions   PASS    3 of 3
structure    FAIL    36 undriven spare flop clock pins
constrained  FAIL    36 spare flop clock pins with no clock
===========  ======  ==================================================

A first try of the same checks stopped in every netlist reader, because
each island named its tie cell and its tie net alike
(``Cannot add cell `\spare_r0_c2_tie' because a signal with the same
name was already created``). The net is now named ``_low``.

The two failures had one cause. ``flow/spares.tcl`` connected only the
input pins of type signal, and the flop's clock pin is of type clock,
so it stayed open and the tree never took it. The stage now puts every
spare flop's clock pin on ``clk``, and the next layout carries 36 clock
pins more on the tree. The spare flops' sign-off is in run 117.
