.. ----------------------------------------------------------------------
.. 002-clock-tree.rst
.. Clock tree and the SRAM clock pins
.. ----------------------------------------------------------------------

======================================
002 Clock tree and SRAM clock pins
======================================

1. Run
======

``make cts`` builds the tree on the placed block (``flow/cts.tcl``):
clock wires estimated on M5, LVT buffers of 4, 8 and 12 with a BUFx16f
root, and a skew bound of 50 ps. The SRAM clock pins are taken off
``clk`` before the tree and put back after it. The SDC is then read
again with the tree built, and setup and hold are repaired at both
corners. ``make check-cts`` reads the stage at each corner alone and
holds every flop and SRAM clock pin to 350 ps of insertion delay
(420 ps for ``axi_clk``) and 80 ps of skew.

The tree builder gave ``clk`` 10,732 sinks and 524 clock buffers, and
reported a latency of 255.6 to 263.2 ps with 7.6 ps of skew and a largest
slew at a register of 32.8 ps for the register tree itself.

2. Findings
===========

In the first run each SRAM pin was joined to the leaf net of the flop on
``clk`` nearest to it. The window logic next to the two northern stripe
pairs is clocked through the array clock gate, so the nearest flop of
the free clock lay 23 to 54 um away. One leaf net then ran up to the
macros of the first stripe, which were clocked at 417 ps, and hold at
their inputs failed by 115 ps::

    cts: u_window_buffer\/gen_slot\[0\].u_sram_east\/u_macro/clk on clknet_leaf_88_clk, 54.2 um from its nearest flop
    0 | ... | -115.697 | -22421.588 | u_window_buffer\/gen_slot\[0\].u_sram_east\/u_macro/addr_in[3]

Left on the net during the tree, the SRAMs came out between 247 and
302 ps, with 54 ps of skew at SS and a clock slew of 95 ps at some of
them.

3. Fix
======

Each SRAM now gets a copy of the leaf buffer nearest to its pin, fed
from that buffer's own input net and placed at the pin. The SRAM is then
one buffer below the same branch as the flops.

The table below gives the clock figures of each variant, read by the
clock check (midpoint of early and late arrival, placement wires).

==========================  ==========  ==========  ==========  ==========
SRAM clock pins             SS latency  SS skew     FF latency  FF skew
==========================  ==========  ==========  ==========  ==========
On the nearest leaf net     417 ps      not read    not read    not read
Left on during the tree     302 ps      54.3 ps     190 ps      41.7 ps
Copy of the nearest leaf    289 ps      42.8 ps     180 ps      35.8 ps
==========================  ==========  ==========  ==========  ==========

``axi_clk`` reaches its 107 flops at 251 to 254 ps at SS and 152 to
155 ps at FF. After repair the stage meets setup (+16.9 ps) and hold
(+0.9 ps) on placement wires.

The check fails as it should with a tighter bound::

    $ make check-cts CLOCK_SKEW_PS=40
    clk        slow     10748     246.5     289.3     350.0      42.8      40.0  FAIL
    make: *** [flow/flow.mk:129: check-cts] Error 1

4. Unchecked
============

The first variant was read only from the tree step's own latency report, at SS. Within the tree step, hold
repair chased a 64 ps miss at the window write registers that a fresh
reading of the same stage does not show (+0.8 ps), and added about 1,500
hold buffers for it. The cause was not found.
