.. ----------------------------------------------------------------------
.. 011-hold-buffers.rst
.. Hold misses of the clock stage and the SRAM clock level
.. ----------------------------------------------------------------------

======================================
011 Hold buffers of the clock stage
======================================

1. Run
======

The clock stage was stopped ahead of its timing repair and its database
was read again in a fresh session, once with both corners and once with
SS alone. ``make final`` then rebuilt the block from the clock tree on
at commit d8b53d4, and ``make check-clock`` read the finished database.

2. Cause
========

Hold repair in the clock stage of commit f744042 started from a miss of
51.6 ps at SS (35.7 ps at FF) at the window write registers and added
3,576 hold buffers. The miss is real. The session that repairs it, a
fresh session with both corners and a fresh session with SS alone all
report the same path::

    233.1 ^ u_cost_array/columns[9].u_column/sad_comp[13]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.0  233.1 v input external delay
      0.1  252.5 v u_window_buffer/write_data[57]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
      1.5  286.0 ^ u_window_buffer/write_data[57]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
            -51.6   slack (VIOLATED)

Timer updates after moved clock pins, parasitics before legalization and
a mix of corners were each ruled out by these readings. The input delay
counts from the early clock of the register nearest the mean arrival,
while the capturing register is timed on its late clock. The two share
no clock path, so the 5% derates open about 25 ps at SS between them
besides any skew. The window write registers were also clocked 53 ps
after the reference.

The endpoints within the 10 ps hold margin before repair are grouped
below (either corner, buffers estimated at 9 ps each). The SRAM inputs
need 50 ps of hold, and they were the largest group.

===================================  ==============  ==============
Endpoints before repair              Commit f744042  Commit d8b53d4
===================================  ==============  ==============
SRAM inputs                          812             481
Inputs from ports                    280             282
Other registers, failing             181             290
Other registers, within the margin   748             886
Estimated buffers                    4,401           3,759
===================================  ==============  ==============

3. Fix
======

Each SRAM now hangs on a copy of the buffer one level above the leaf
nearest to its clock pin. The SRAMs are clocked 6 to 36 ps before the
flops at SS, and setup into them keeps over 350 ps. The port branch of
run 010 removed the late window write registers, but its registers share
only the root with their neighbours and add failing register paths.

4. Result
=========

The finished layout gives the figures below. The clock stage inserts
fewer hold buffers, while the routing stages, which pad every endpoint
to the same 10 ps margin on their own wires, insert more.

==========================  ===============  ===============  ===============
Figure                      Commit f744042   Commit cba96c1   Commit d8b53d4
==========================  ===============  ===============  ===============
Hold buffers, clock stage   3,576            4,571            3,453
Hold buffers, finished      6,486            6,993            7,207
Standard cells, finished    86,477           87,105           87,331
Hold at FF, finished        +10.8 ps         +10.4 ps         +10.9 ps
Setup at SS, finished       +27.1 ps         +19.7 ps         +18.5 ps
``clk`` skew, SS            78.6 ps          70.1 ps          69.1 ps
Port registers, SS          44.0 ps          18.3 ps          11.8 ps
Port registers, FF          21.5 ps          14.2 ps          9.9 ps
==========================  ===============  ===============  ===============

5. Not checked
==============

The count of the finished block rose by 721 buffers over commit f744042.
About 1,700 of them come from the routed stage, where the extracted hold
at FF stood at +5.1 ps before repair and the margin asks for 10 ps. The
margins of the routing stages were left as they are. Paths from input
ports still need about 1,300 buffers because of the derates between the
reference register and the capturing register, which no change of the
tree removes.
