.. ----------------------------------------------------------------------
.. 012-clock-trunk.rst
.. Attempts at the planned clock trunk
.. ----------------------------------------------------------------------

======================================
012 Clock trunk
======================================

1. Run
======

The planned trunk was built by hand in four variants of the clock stage
of commit d8b53d4, each stopped ahead of timing repair and read by the
clock check on placement wires at SS and FF. The tree builder's own tree
of that commit, read at the same point, is the reference. The variants
were scripts outside the flow, and none was committed.

Every variant places a root buffer (BUFx16f) 4 um above the ``clk`` pin
at the south centre and a trunk buffer over the cost array at y = 64 um,
which drives the three clock gates and five taps. The taps stand in the
window bank's logic column (25, 83), the current channel (143, 120), the
statistics corner (236, 48), the east of the array (200, 90) and its
south-west (80, 40). Each ungated flop is moved to its nearest tap, and
``clock_tree_synthesis -clk_nets`` builds the trees below the taps and
gates. The SRAMs are hung as in run 011.

2. Attempts
===========

1. Taps as placed, the port registers on a net of their own under the
   trunk buffer, gates where placement left them. The trees below the
   taps are not balanced against each other: their latencies ran from
   87 ps (west, 240 sinks) to 222 ps (array gate, 7,203 sinks), which
   gave 158.5 ps of skew.
2. The array and estimator gates moved beside the trunk buffer, and each
   branch delayed by BUFx4 stages ahead of its driver until its sinks
   met the latest branch. The latest branch moved up with each round, and
   the flops ended at 298 to 344 ps, 6 ps inside the insertion limit
   before routing.
3. As 2, with the target held at the latest branch of the first round
   and 25 ps taken per stage, and the port registers on their nearest
   taps. The branch means met within 13 ps (274 to 287 ps), but the
   spread inside the branches gave 69.0 ps of skew.
4. As 3 without delay stages, with a second pass of the tree builder
   over the trunk net, which balances the taps and gates against the
   time behind them. This was the best of the four, and still behind the
   tree builder's own tree in every figure.

The figures of each attempt are compared below.

=================  ==============  ==========  ==========  ==========  ==========
Structure          ``clk`` at SS   Skew, SS    Skew, FF    Ports, SS   Ports, FF
=================  ==============  ==========  ==========  ==========  ==========
Own tree           228 to 283 ps   55.2 ps     40.2 ps     13.8 ps     13.7 ps
Attempt 1          195 to 354 ps   158.5 ps    109.7 ps    60.4 ps     45.5 ps
Attempt 2          298 to 344 ps   45.7 ps     33.0 ps     18.9 ps     16.4 ps
Attempt 3          245 to 314 ps   69.0 ps     48.6 ps     23.3 ps     24.0 ps
Attempt 4          235 to 299 ps   64.0 ps     50.5 ps     37.4 ps     23.0 ps
=================  ==============  ==========  ==========  ==========  ==========

3. Decision
===========

The flow keeps the tree builder's own tree, with the port registers on
a branch of their own (run 010) and the SRAMs one level up (run 011).
Only attempt 2 had less skew, and it paid 60 ps of insertion delay for
it, which routing would take past 350 ps and which widens the derate
gap that hold repair pays for. The trunk buffer drives a net that spans
the core unbuffered, because a trunk net given to the tree builder is
buffered again. Its slow edge and the delay stages are what the tree
builder's own levels avoid.

4. Not checked
==============

No attempt was routed or repaired, so their setup, hold and routed skew
are not known. Taps at other places and a trunk with repeaters of its
own were not tried.
