.. ----------------------------------------------------------------------
.. 000-first-synthesis.rst
.. First synthesis and the column count
.. ----------------------------------------------------------------------

======================================
000 First synthesis and column count
======================================

1. Run
======

``make synth-columns`` synthesized the full RTL at commit 004a778 twice,
with ``COLUMNS`` at 8 and at 16, at the SS corner with the functional
constraints. Both builds hold every unit and all 16 macros.

2. Figures
==========

The two builds are compared below. Cells are standard cells without the
macros. The timing figure is the synthesis estimate at 888.9 ps with a 5%
derate margin, before any layout.

==========================  ===========  ===========
Figure                      8 columns    16 columns
==========================  ===========  ===========
Standard cells              37,563       56,685
Flops                       7,373        10,700
Clock gates                 3            3
SLVT share of cells         19.0%        21.6%
Cell and macro area (um2)   14,302       17,300
Estimated setup slack       0 ps         3 ps
==========================  ===========  ===========

3. Decision
===========

The specification fixes ``COLUMNS`` at the count whose cell count is
nearest 50,000. Sixteen columns lie 6,685 cells away and eight lie
12,437 away, so ``COLUMNS`` stays at 16. One engine then searches
4,096 read cycles per macroblock and eight engines reach 4Kp60 (design
review R9). The cost array and cost selection are 41,600 of the 56,685
cells at 16 columns and 21,400 at 8, which is most of the difference.

4. Not checked
==============

These are synthesis estimates without wires. Placement, the clock tree
and repair add cells and area, which the layout runs record.
