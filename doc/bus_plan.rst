=======================================
Bandoneon-IME bus plan
=======================================

1 Buses
=======

Eight buses of the ``ime`` block are wider than 64 bits. Each starts or
ends at a bank of SRAM macros along the edge of the core, so their
stations, layers and repeaters are planned here from the floorplan of the
block specification, section 6, and the stations of section 4.3. The
crossing bus is 64 bits wide and passes its three slices as the
specification states.

The buses are listed below. Lengths are Manhattan distances between the
centres of the source and sink regions, estimated from the macro places
of the first floorplan (core 241.6 x 151.2 um), not measured on placed
cells.

=====  ========================  =====  ===========================  ============================  ======
Bus    Name                      Bits   From                         To                            Length
=====  ========================  =====  ===========================  ============================  ======
B1     ``ref_data``              128    west pins                    beat register, window column  40 um
B2     window write              128    beat register                12 window macros              80 um
B3     stripe outputs            768    12 window macros             stripe select                 70 um
B4     reference row             256    stripe select                cost array lanes              110 um
B5     ``cur_data``              128    north pins                   beat register, current        20 um
                                                                     channel
B6     current write             256    beat register                2 current macros              20 um
B7     current row               256    2 current macros             cost array lanes              100 um
B8     column results            768    cost array columns           cost selection                40 um
=====  ========================  =====  ===========================  ============================  ======

2 Geometry
==========

The window bank stands along the west edge as six slot pairs, each a
west macro (mirrored, pins facing east) and an east macro (pins facing
west) on both sides of a 12 um logic column. The column therefore holds
the write register, the read address registers and the 6-to-2 stripe
select, and the macro pins on M4 open straight into it. The current bank
stands at the north edge over the array with a 28 um channel between its
two macros, and the multiplier strip lies below them. The cost array
fills the centre, columns stacked north to south and lanes west to east,
with cost selection along its east side.

The wire figures below are the platform's per-micron estimates for
placement. They set the repeater spacing.

=====  =============  ===============  ==================
Layer  Direction      Resistance       Capacitance
=====  =============  ===============  ==================
M4     horizontal     20.3 ohm/um      0.189 fF/um
M5     vertical       19.3 ohm/um      0.172 fF/um
M6     horizontal     11.9 ohm/um      0.176 fF/um
M7     vertical       12.5 ohm/um      0.147 fF/um
=====  =============  ===============  ==================

An unbuffered 100 um run on M4 or M5 adds about 19 ps of distributed
delay and 19 fF of load. A BUFx4 at SS drives that load in about 40 ps,
so a repeater every 100 um on M4 and M5, and every 150 um on M6 and M7,
keeps each segment near 60 ps. No bus of this block is longer than
120 um, so each needs at most one repeater between stations.

3 Stations
==========

Each bus is timed within one clock cycle between the stations given
below. A station is a register, including the macro's own input
register. The cycle numbers of B3, B4, B7 and B8 are those of the
pipeline table in the specification, section 4.3.

=====  ============================  ============================  ==========  ============================
Bus    Launching station             Capturing station             Layers      Repeaters
=====  ============================  ============================  ==========  ============================
B1     input port (480 ps budget)    beat register in the window   M6, M5      none; the port budget leaves
                                     column                                    about 330 ps for 40 um
B2     beat register                 macro input register          M5, M4      one fan-out buffer per half
                                                                               of the column (north, south)
B3     macro output (cycle 1)        distribution register at the  M4, M5, M7  none inside the column; the
                                     array west edge (cycle 2)                 select tree is placed along it
B4     distribution register, one    lane registers (cycle 3)      M6, M4      one per copy at mid-array,
       copy per four columns                                                   about 50 um east
B5     input port (355 ps budget)    beat register in the current  M5          none
                                     channel
B6     beat register                 macro input register          M4          none
B7     macro output                  row register at the top of    M5, M7      one at mid-height of the
                                     the array, then lane                      array for the second stage
                                     registers (cycle 3)
B8     column accumulators (cycle 5) cost selection (cycle 6)      M4, M6      none
=====  ============================  ============================  ==========  ============================

B3 is the tightest stage. The macro's access time (218 ps in its timing
view, which has a typical corner only and gets a 10% derate) leaves
about 560 ps for 70 um of column wire, a three-level select and the run
to the array edge. Should the placed design miss it, the specification
keeps cycles 11 to 13 spare, and a register in the logic column at the
bank's east edge becomes a second station of B3.

4 Conformance
=============

The placed design is to be held to this plan by the position of each
station's registers (inside the region that the table names) and by the
worst setup slack of each bus stage against the 888.9 ps period, on the
routed design. That check is not written yet, so the plan has not been
compared with a placed or routed design.
