.. ----------------------------------------------------------------------
.. 007-layout-signoff.rst
.. Handed-off layout and its layout checks
.. ----------------------------------------------------------------------

==========================================
007 Handed-off layout and layout checks
==========================================

1. Run
======

``make final check-clock`` was run in the default folders on the
75,295-cell netlist, whose placed timing meets setup (+46.4 ps), and the
layout group of the sign-off command was then run on its DEF and GDS::

    signoff run signoff/ime.toml --only routing,placement,macros,grid

The flow from the floorplan to the GDS took 3 minutes on 8 threads.

2. Results
==========

The sign-off command passed every layout check it was asked for::

    PASS  placement    4 of 4 items passed, 80 s
    PASS  grid         7 of 7 items passed, 183 s
    PASS  macros       15 of 15 items passed, 229 s
    PASS  routing      6 of 6 items passed, 912 s
    figures: die_area_um2=43382 core_area_um2=41554 cell_area_um2=13020 wire_length_um=6.7278e+05

The table below gives the flow's own figures of the same layout.

===============================  ===========================
Figure                           Value
===============================  ===========================
Setup at SS (WNS, TNS)           +23.6 ps, 0.0 ps
Hold at FF (WNS, TNS)            +10.1 ps, 0.0 ps
Setup at SS at global route      +20.1 ps
Router violations                0
Antenna violations               0
Global route overflow            0
Cell and SRAM area               22,025 um2 (53%)
``clk`` insertion delay, SS      243.2 to 304.2 ps (61.0 ps skew)
``clk`` insertion delay, FF      146.5 to 182.8 ps (36.2 ps skew)
``axi_clk`` insertion delay, SS  252.1 to 256.4 ps (4.4 ps skew)
``axi_clk`` insertion delay, FF  155.8 to 158.8 ps (3.0 ps skew)
Drop estimate, uniform power     0.63% VDD, 0.32% VSS
===============================  ===========================

3. Findings
===========

Two runs of the same inputs, apart from a comment in the tree script,
gave +20.8 ps and +23.6 ps of setup. The flow does not repeat exactly on
8 threads, so figures a few ps apart are not told apart by one run.

4. Unchecked
============

Timing, drop with the workload's power, DRC and LVS of sign-off were not
run on this layout.
