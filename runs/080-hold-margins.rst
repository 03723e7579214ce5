.. ----------------------------------------------------------------------
.. 080-hold-margins.rst
.. Hold buffers of release 1.0 and the repair margins
.. ----------------------------------------------------------------------

=====================================
080 Hold buffers and repair margins
=====================================

1. Run
======

``make hold-buffers`` counted the hold buffers of the release layout
(commit 3ab9f81) by stage and cause. ``scripts/hold_compare.tcl`` then
timed two finished layouts at FF in the functional and shift modes, once
on the flow's own extraction and once on sign-off's parasitics, and
``scripts/hold_compare.py`` set both against sign-off's own slack of each
endpoint. The layouts were the release and the layout of the flow just
before commit 9dd7a27, whose parasitics and timing came from
``signoff run signoff/ime.toml --only slack -D final=...``. The global
routes of the release were timed the same way against its extraction.

The hold repair of the clock stage was then tried on the placed block of
commit 0b40790 with each choice of cells and padding, each try taken back
before the next. Last, ``make final`` rebuilt the block with margins of
0, 8 and 5 ps in the clock, global route and routed stages and with the
delay cells free for hold repair (trial A, the state of commit 8545e85
without its padding and shift mode changes).

2. Cause
========

The release holds 7,463 hold buffers. Scan paths are the largest cause,
and the routed stage added 1,716 buffers although only 19 endpoints were
under its 10 ps margin. The extracted wires before that repair and its
log gave::

    corner       setup ps    setup tns      hold ps     hold tns
    fast            194.0          0.0          7.9          0.0
    [INFO RSZ-0046] Found 19 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1716 hold buffers.

The repair also pads the endpoints that meet the margin narrowly, and it
did so at every stage: 1,714 endpoints got a cell in the routed stage.
The counts by cause and stage are in
runs/excerpts/080-hold-buffers-release.txt.

===========================  ==========  ============  ======  =====
Cause                        Clock tree  Global route  Routed  All
===========================  ==========  ============  ======  =====
Register to SRAM input       1,588       58            57      1,703
Input port to register       804         645           44      1,493
Scan path (SI pin)           1,484       954           1,468   3,906
Register to register         68          146           145     359
To output port               0           0             2       2
All                          3,944       1,803         1,716   7,463
===========================  ==========  ============  ======  =====

The difference of hold slack between the flow and sign-off at FF, flow
less sign-off, is given below over the endpoints under 30 ps on the
flow's extraction. Positive values mean that sign-off sees less slack.
The columns for sign-off's parasitics keep the flow's timer, so the
remainder of the difference comes from the timer and its libraries.

==================  =======  ==========  ===========  ========  ============
Layout, endpoints   Median   99th pct.   99.9th pct.  Largest   Largest on
                                                                sign-off's
                                                                parasitics
==================  =======  ==========  ===========  ========  ============
Release, 9,884      0.48 ps  2.18 ps     2.96 ps      3.70 ps   3.72 ps
Before 9dd7a27,     0.50 ps  2.55 ps     3.70 ps      4.84 ps   4.83 ps
10,133
==================  =======  ==========  ===========  ========  ============

Endpoints behind input ports are counted apart in the table below,
because their budgets count from a register at the mean clock arrival.
Sign-off picks that register at each corner alone, while a flow session
picks one register for both corners, so the difference moves from
layout to layout. The release over-repaired these paths, and the other
layout fell 6.9 ps short of the flow's figure on one of them.

==================  ========  ==========  ========
Layout, endpoints   Median    99th pct.   Largest
==================  ========  ==========  ========
Release, 58         -14.4 ps  4.35 ps     4.35 ps
Before 9dd7a27,     4.61 ps   6.51 ps     6.88 ps
145
==================  ========  ==========  ========

In the shift mode the release gave the same worst endpoints and the same
distribution within 0.1 ps (largest 3.70 ps), because its scan paths are
timed in the functional mode as well.

From the global routes to the extraction of the release, hold fell by a
median of -0.27 ps (it rose), a 90th percentile of 0.84 ps, a 99th
percentile of 2.56 ps and a 99.9th percentile of 5.13 ps.

3. Fix
======

Each stage now has a margin of its own, and each repair pads only the
endpoints under it. The delay cells HB1xp67 to HB4xp67 are free for hold
repair alone. The trials of the clock stage repair on the same placed
block gave the counts below.

===================================  ======  ==========  ==========
Cells, padding                       Margin  Hold cells  Hold at FF
===================================  ======  ==========  ==========
Buffers, narrow ends padded          0 ps    3,485       +1.9 ps
Buffers and delay cells, padded      0 ps    2,170       +5.7 ps
Buffers and delay cells, misses      0 ps    1,116       +0.1 ps
only
Buffers and delay cells, misses      3 ps    1,340       +3.0 ps
only
===================================  ======  ==========  ==========

4. Result
=========

Trial A, with the new margins and delay cells but with narrow ends still
padded, held 4,846 hold buffers. Its routed repair found no endpoint
under 5 ps and still padded 483 ends for 436 cells. The figures are the
flow's own.

===========================  ===========  ===========
Figure                       Release      Trial A
===========================  ===========  ===========
Hold cells, clock tree       3,944        2,170
Hold cells, global route     1,803        2,240
Hold cells, routed           1,716        436
Hold cells, all              7,463        4,846
Standard cells               88,196       85,399
Setup at SS, flow            +41.1 ps     +21.2 ps
Hold at FF, flow             +10.5 ps     +9.5 ps
``clk`` skew at SS           49.9 ps      51.8 ps
===========================  ===========  ===========

5. Not checked
==============

Trial A was not judged by sign-off. The port path difference is measured
on two layouts only, and its largest value sets the routed margin.
