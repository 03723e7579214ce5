.. ----------------------------------------------------------------------
.. 071-m9-grid.rst
.. Supply grid without M8 straps over the rails
.. ----------------------------------------------------------------------

======================================
071 Supply grid on M8 and M9 straps
======================================

1. Run
======

The grid of ``flow/power.tcl`` was rebuilt without the M8 straps over the
rails and SRAM stripes, and the block was taken to the end with
``make final PNR_THREADS=4`` (commit c5efe49). The finished layout was
read by ``make check-clock``, ``make check-place``, ``make check-bus``,
``make check-vt`` and by the new whole-die check of the M8 and M9 rules
(``scripts/supply_rules.drc``). Sign-off then judged it with
``--only power,ir,drc,slack,electrical,clocks,grid,routing -j 4``, and
all eight groups passed (runs/excerpts/071-signoff.txt).

The figures before are those of release 1.0 (layout of commit 3ab9f81,
runs/061-signoff.rst), whose power and drop sign-off ran at TT. The
release layout was not run through power and drop at SS. An earlier
build of the release flow (final DEF sha256 d543c6c0, which differs from
the release's a0347d69) was, with ``--only power,ir``, and stands in for
it at SS.

2. Cause
========

Every M2 to M9 stack has an M8 pad, and the pads of the other net lie
0.27 um from each rail. The M8 straps over the rails (0.144 um wide,
0.126 um apart) therefore broke M8.S.8, which asks 1 um beside any M8
shape with an edge of 1 um or more. The whole-die check finds 2,064
such markers on the release layout and none on any other M8 or M9 rule
(runs/excerpts/071-supply-rules.txt)::

    M8.S.8 2064
    markers 2064
    rc 1

Any long M8 shape over a rail meets the same pads, and no layer from M3
to M7 carries supply, so M8 can only run where no pad of the other net
lies within 1 um, which is under the M9 straps.

3. Fix
======

pdngen builds the rails, the M9 straps and their stacks as before. One
more VDD strap lies on the west core edge (2.16 to 3.36 um). Its 36
stacks feed the VDD rail ends there, which ran 7.35 um to their first
stack. A first trial placed a VDD and a VSS strap in the 4.05 um west of
the first VSS strap, 1.1 um apart, but pdngen dropped every single strap
that came within about 2 um of another (at 1.555 um it was dropped, at
2.455 um kept), so only the VDD strap remains.

Each M9 strap then gets an M8 strap of the same outline, drawn with odb.
A second trial drew it over pdngen's M8 patches, which are 40 nm wide,
and the router found 110 minimum-step markers at x = 230.29 um, where
patches of the SRAM stacks overhang the strap west of the statistics
macro by 22 nm::

    Violations left: 110 Min Step on M8.

The M8 strap now replaces the 26,108 patches, since every via of a stack
lies inside its strap, and the router ends with none. Without M8 at all
the 40 nm pads would break the M8 width rules (M8.W.2), as
run 030 found on a clip.

4. Drop
=======

Sign-off's drop at SS, with the workload's 124.0 mW, is given below. The
VDD worst point is the east end of the rows between the macros of window
slot 3, where ``clkbuf_sram_3`` and its neighbours stand 4.1 um past the
last VDD stack. The VSS worst point is the west core edge, 4.65 um from
the first VSS stack::

    drop/VDD pass 2.2481 % (at most 3), 14.2 mV at _098565_ (29.538, 64.53)
    drop/VSS pass 1.0144 % (at most 3), 6.39 mV at input6126 (2.43, 138.78)

Per rail window of 5.4 um (``scripts/rail_current.py`` on the sign-off
power), the cells draw 71.4 mA, 99.9% of the windows under 9.12 uA/um
and the hottest, at that same VDD point, 26.09 uA/um. The first 5 um of
the rows at the west edge draw up to 15.89 uA/um. The specification
(section 6) derives the cases from these.

======================  =================  =================  =================
Figure                  Release 1.0, TT    Release 1.0, SS    Commit c5efe49,
                        (run 061)          (run 070)          SS
======================  =================  =================  =================
Power (workload)        133.1 mW           124.4 mW           124.0 mW
Drop, VDD               1.24% (8.67 mV)    1.24% (7.83 mV)    2.25% (14.2 mV)
Drop, VSS               0.95% (6.63 mV)    1.01% (6.33 mV)    1.01% (6.39 mV)
Worst VDD point         current bank       current bank       window slot 3
======================  =================  =================  =================

An earlier build of the old grid whose DEF was left in the default
build folder (sha256 d543c6c0...) read 1.94% on ``VDD`` at SS, with the
worst point at the west core edge (12.2 mV at 2.43, 139.05 um). The VDD
strap on the west edge removes that kind of point. The rail ends beside
the macros lose the stacks under the other net's straps, which fed the
release's rails every 2.7 um, and now set the VDD drop.

5. Stacks and routing resource
==============================

The stacks by kind and the global router's resource of M3 to M7 (its
original resources, in tracks summed over the gcells) are compared
below.

=============================  ==============  ===============  ========
Figure                         Release 1.0     Commit c5efe49   Change
=============================  ==============  ===============  ========
Rail stacks to M9              21,587          21,623           +36
Rail stacks to M8 straps       20,851          0
SRAM stacks to M9              4,317           4,485            +168
SRAM stacks to M8 straps       3,534           0
Stacks through M4 to M7        50,289          26,108           -48%
Resource, M3                   1,434,322       1,433,902        -0.03%
Resource, M4                   1,111,152       1,179,359        +6.1%
Resource, M5                   1,282,230       1,286,562        +0.3%
Resource, M6                   862,783         1,018,834        +18.1%
Resource, M7                   958,076         960,071          +0.2%
=============================  ==============  ===============  ========

The 24,385 stacks of the old M8 straps took 15.3% of the M6 resource of
the new grid and 5.8% of M4. The 168 more SRAM stacks lie under the
west edge strap, which crosses the west window macros.

6. Layout
=========

The finished layouts are compared below.

===========================  ===================  ===================
Figure                       Release 1.0          Commit c5efe49
===========================  ===================  ===================
Router violations            0                    0
Global route overflow        0                    0
Global route usage           17.65%               16.80%
M8 and M9 markers, die       2,064 (M8.S.8)       0
Setup at SS (sign-off)       +44.3 ps             +34.3 ps
Hold at FF (sign-off)        +9.8 ps              +10.0 ps
Setup at SS (flow)           +41.1 ps             +22.6 ps
Hold at FF (flow)            +10.5 ps             +11.0 ps
``clk`` skew, SS (check)     49.9 ps              82.1 ps
Sign-off clocks check        pass                 pass
===========================  ===================  ===================

The skew of the release was read by the clock check of today on the
release database. ``make check-place``
(18 checks), ``make check-bus`` and ``make check-vt`` pass.

7. DRC
======

Sign-off's deck drew 92 windows on each layout, 90 of them the same
squares of 10 um (the draw follows the signal wires). The markers of the
stock rules, which sign-off does not judge, are counted below on those
90 windows (runs/excerpts/071-drc.txt). No judged rule has a marker on
either layout.

==============  ===========  ==============
Rule            Release 1.0  Commit c5efe49
==============  ===========  ==============
M8.S.8          695          0
V2.M3.AUX.2     46,110       23,251
V4.M5.AUX.2     23,303       11,777
V5.M6.AUX.2     23,364       17,208
V6.M7.AUX.2     23,365       11,805
V7.M8.AUX.2     46,589       23,545
M4.S.5          2,664        2,096
M5.S.5          688          626
M4.S.3          61           27
M4.S.4          39           17
LIG.S.4-5       3,778        3,789
M1.S.2          3,893        3,899
LIG.LISD.S.7    16           16
LIG.SDT.S.8     4            2
V0.S.1          8            7
V1.S.4          8            4
Total           174,585      98,069
==============  ===========  ==============

The via rules fall with the stacks. LIG.S.4-5 and M1.S.2 rise by 11
and 6 markers. Both lie in the cells and their abutment, which the grid
does not draw (its M1 rails are unchanged), and follow the placement,
which moved with the routing resource.

8. Not checked
==============

Two rules (LIG.S.4-5 and M1.S.2) rise above the release's count on the
same windows, against the aim that none does. Two of the 92 windows of
each run were not drawn in the other.

``make check-clock`` fails at 82.1 ps against its 80 ps, and the 70 ps
asked of every flop and SRAM pin at SS is missed, against 49.9 ps on
the release. Sign-off's clock check, which judges the port registers
and slew only, passes. The flops alone spread over 28.4 ps (244.8 to
273.2 ps). The window SRAMs of slot 0 hang on a copy of a leaf buffer 52
to 64 um away and are clocked at 307 to 308 ps::

    cts: u_window_buffer\/gen_slot\[0\].u_sram_west\/u_macro/clk from a copy of
         clkbuf_leaf_25_clknet_ports (leaf level, 267.3 ps), 64.4 um from leaf clkbuf_leaf_25_clknet_ports

The clock stage chose that level on this placement, so the skew is the
tree's, and the grid changed it only by moving the placement.

The VDD drop rose from 1.24% (release 1.0, run 070) to 2.25% at SS and
leaves the top 0.75%.
Setup at SS fell by 10.0 ps at sign-off and by 18.5 ps in the flow on
the new placement. The hand-off views were not written again, so they still
show 47 ``VDD`` pins.
