.. ----------------------------------------------------------------------
.. 001-power-grid.rst
.. Static IR drop of the placed block
.. ----------------------------------------------------------------------

=================================
001 Static IR drop at placement
=================================

1. Run
======

The drop estimate of ``flow/detail_place.tcl`` (SS, 0.63 V, feeds on the
M9 straps, SRAM power as the specification states) read 7.35% on VDD and
8.87% on VSS against the 3% limit of each rail. The grid of
``flow/power.tcl`` was then rebuilt in a scratch session on the same
placed database with one change at a time, and the drop was read with a
uniform cell power of 4.4 uW per um2 of cell area (45 mW of cells, 28 mW
of SRAMs), so that the grid and not the activity estimate is judged.

2. Findings
===========

The estimate of the run itself is led by its activity model. Its worst
cells are XNOR2 and MAJ cells of an adder tree at 50 to 66 uW each, about
fifty times a plausible figure, and one via stack there carries 0.72 mA::

    ['_117389_', 'VDD', 'M1', '60.3720', '73.1700', '0.583587']
    M5,58.0340,75.3300,M6,58.0340,75.3300,7.221e-04

Before the tree the array clock gate alone drives 7,200 flops, which
makes a second hot spot. The sign-off check takes the workload's
activity instead, so these figures are not the grid's.

With uniform power two faults of the grid remain:

* The macro grid laid M8 bands of both nets (1.2 um at an 8 um pitch)
  over every SRAM. M8 runs parallel to the SRAM supply stripes on M4, so
  each band cut the stacks of the other net beneath it. The west macro of
  the first stripe kept 20 VDD stacks, and the analysis warned that 73% of
  a macro's pin metal had no via. The whole SRAM current then entered
  through few single-cut V5 vias.
* The macro grid's halo of 1.08 um took the core stacks off the rail
  next to each SRAM, so the VSS rail below the current bank was fed from
  its ends only (worst cell at 167.2, 106.9 um).

Each stack from M2 to M9 has two cuts on V2 to V4 and one on V5, since
the kit's M6_M5 rule allows a single cut on a minimum M5 pad. It is the
weakest part of a stack, and more columns gain little (0.39% to 0.31%).

3. Fix
======

The M8 bands and the macro grid's halo were removed. The SRAM stripes
take stacks from every M9 strap that crosses them. M8 carries no supply,
because any strap there blocks the stacks of the other net along its
whole length (a trial with 0.32 um M8 straps centred on their own rails
left unconnected rail sections in the current bank channel, PDN-0178).
The plan's mesh is therefore the M9 straps alone, joined to the rails and
SRAMs by stacks.

The table below gives the worst drop of each rail with uniform power.

===========================  ==========  ==========  ==========  ==========
Grid                         VDD cells   VDD SRAMs   VSS cells   VSS SRAMs
===========================  ==========  ==========  ==========  ==========
Committed (M8 bands, halo)   0.39%       3.88%       1.92%       1.15%
No halo                      0.39%       3.88%       0.18%       1.15%
No halo, no M8 bands         0.39%       0.27%       0.18%       0.16%
===========================  ==========  ==========  ==========  ==========

The run's own estimate after the fix, on the rerun placement of a new
netlist, is given below.

==========  ==========  ==========
Grid        VDD         VSS
==========  ==========  ==========
Before      7.35%       8.87%
After       6.70%       5.02%
==========  ==========  ==========

4. Unchecked
============

The estimate still shows the activity hot spots, and its figure is no
sign-off figure. The drop with the workload's power is for the sign-off
check, which feeds each net over its M9 pins. A block fed by bumps over
it would list them as ``power.sources`` (layer M9 and the bump centres on
the straps) in the sign-off configuration. M8 and M9 resistances do not
bear on a feed over the straps.
