.. ----------------------------------------------------------------------
.. 006-placed-timing.rst
.. Placed timing brought within the period
.. ----------------------------------------------------------------------

======================================
006 Placed timing
======================================

1. Run
======

``make place`` took the synthesized netlist through detailed placement
with scan flops, the three clock gates, 5% OCV derates and 30 ps of setup
uncertainty at SS, and reported the worst setup path of each unit on
placement wires. Four runs followed one another, each fixing the cause
that the previous one showed.

2. Findings
===========

The first placement of the integrated RTL missed by 1.7 ns. The path ran
from the current bank's write register through a chain of the kit's full
adder cell, whose inverted sum output drove 11 fF with a 416 ps slew::

    u_current_buffer/write_data[64]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)   182.6  182.6
    _071275_/SN (FAx1_ASAP7_75t_L)                                      324.8  765.3
    ...
    u_current_buffer/row_sum[8]$_DFFE_PP_/D                                   2540.9
    -1706.1   slack (VIOLATED)

With the full adder barred, the same path still took 1.3 ns, because
the 16-pixel row sum of the current block was one cycle of about 16
gate levels. The cost array's difference station and the bank swap
compare also missed by 120 to 130 ps, and both were paths that
synthesis had rated as met. The placed paths arrived about 25% later
than the synthesis estimate.

The last miss came from the floorplan. The partial blockages over the
macro channels kept the current bank channel 3.4% full, and once repair
had sized and buffered the late paths, the legalizer moved cells up to
82.5 um out of the channels and undid the repair (+57 ps after repair,
-451 ps after legalization).

3. Fixes
========

- Synthesis bars FAx1 and aims 15% beyond the constraints' derate.
- The current row is summed in four registered quarters that join the
  running DC in the next cycle, which keeps the DC's latency.
- The bank swap compares the ready stripes with a registered stripe need
  instead of an adder output.
- The channel blockages are gone, and setup is repaired before
  legalization.

The runs are compared below (placement wires, SS, 5% OCV).

=======  ==========================================  =========  ===========  =======
Commit   Change                                      WNS (ps)   TNS (ps)     Cells
=======  ==========================================  =========  ===========  =======
95aa733  integrated RTL                              -1,706.1   -26,022.2    56,685
(trial)  full adder barred                           -650.3     -6,362.1     75,015
290929c  15% aim, row sum in quarters                -384.0     -6,005.4     75,235
e2ab474  stripe need registered, channels open,      +46.4      0.0          75,295
         setup repair at placement
=======  ==========================================  =========  ===========  =======

The last run has a core of 257.4 x 161.5 um at 48.0% starting
utilization and 51.2% after repair. The current bank channel holds 49.0%
of its area in cells and the multiplier strip 53.1%. SLVT cells are
10.7% of the synthesized cells. All 18 floorplan and scan checks pass,
and the 16 chains hold 10,725 scan flops.

4. Not checked
==============

These are placement-wire figures at SS only. Hold, the fast corner and
routed parasitics come with the clock tree and routing runs. Barring the
full adder cost 18,600 cells (33%), and the cell count is now 75,295,
against about 50,000 planned, with the column count fixed at the first
synthesis.
