.. ----------------------------------------------------------------------
.. 005-final.rst
.. Finished block, clock figures and drop estimate
.. ----------------------------------------------------------------------

==========================================
005 Finished block of 75,015 cells
==========================================

1. Run
======

``make final`` took the 75,015-cell netlist from the floorplan to the
hand-off files in 9 minutes on 8 threads: fill, the router's rule check,
the antenna check, the database, DEF, netlist and SPEF, the GDS merged
with the cells' layouts, and the routed picture. ``make check-clock``
then read the finished database with extracted wires at each corner.

2. Results
==========

The table below gives the figures of the finished block.

===============================  ===========================
Figure                           Value
===============================  ===========================
Setup at SS (WNS, TNS)           -2.1 ps, -3.3 ps
Hold at FF (WNS, TNS)            +10.1 ps, 0.0 ps
Router violations                0
Antenna violations               0 (the kit has no rules)
Global route overflow            0
Cell and SRAM area               21,786 um2 (53%)
``clk`` insertion delay, SS      235.2 to 297.1 ps
``clk`` skew, SS                 61.9 ps
``clk`` insertion delay, FF      139.1 to 186.2 ps
``clk`` skew, FF                 47.1 ps
``axi_clk`` insertion delay, SS  241.0 to 247.6 ps (6.6 ps skew)
``axi_clk`` insertion delay, FF  144.5 to 149.4 ps (4.9 ps skew)
===============================  ===========================

The latest clock pin at both corners is the east SRAM of the first
window stripe, whose buffer copy is fed from a leaf 57 um away. The
worst setup path ends in ``u_current_buffer``.

The drop estimate of the finish stage is not a figure of the grid. Its
vectorless activity gives 301 mW for the block, several times a
plausible figure, and reads 5.87% on VDD and 9.57% on VSS. With a uniform
cell power of 4.4 uW per um2 (fill included) and the SRAM power of the
specification, the same database reads 0.63% on VDD and 0.33% on VSS.

The GDS holds the SRAMs as empty cells, since the kit ships no layout
of them. The platform's layer map writes pins on datatype 251 with
labels on datatype 2, so no pin copy to another datatype was needed.

3. Unchecked
============

The drop with the workload's power, sign-off's extraction and its
timing were not run here.
