=======================================
Bandoneon-IME bus plan
=======================================

1 Buses
=======

Eight buses of the ``ime`` block are wider than 64 bits. Each starts or
ends at a bank of SRAM macros along the edge of the core, so their
stations, layers and repeaters are planned here from the floorplan of the
block specification, section 6, and the stations of section 4.3. The
input buses start at registers placed at their pins (specification,
section 4.6). The crossing bus is 64 bits wide and passes its three
slices as the specification states. Its west slice takes ``nbr_in``
beats into entry registers at the pins, with hold registers behind
them, and these stand in a region of their own at the top of the window
column.

The buses are listed below. Lengths are Manhattan distances between the
centres of the source and sink regions, estimated from the macro places
of the first floorplan (core 241.6 x 151.2 um), not measured on placed
cells.

=====  ========================  =====  ===========================  ============================  ======
Bus    Name                      Bits   From                         To                            Length
=====  ========================  =====  ===========================  ============================  ======
B1     ``ref_data``              128    west pins, pin register      beat register, window column  40 um
B2     window write              128    beat register                12 window macros              80 um
B3     stripe outputs            768    12 window macros             stripe select                 70 um
B4     reference row             256    stripe select                cost array lanes              110 um
B5     ``cur_data``              128    north pins, pin register     beat register, current        20 um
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
fills the centre, columns stacked north to south and lanes west to east.
Cost selection shares the east half of the array with the column
accumulators that feed it (section 4.2).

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

Each bus is timed within one clock cycle of 800 ps between the
stations given below. A station is a register, including the macro's
own input register. B1 and B5 take two stages, from the input port to
the pin register and from the pin register to the beat register. The
cycle numbers of B3, B4, B7 and B8 are those of the pipeline table in
the specification, section 4.3.

=====  =============================  ============================  ==========  ==============================
Bus    Launching station              Capturing station             Layers      Repeaters
=====  =============================  ============================  ==========  ==============================
B1     input port (480 ps budget),    pin register, then beat       M6, M5      none, since the beat register
       then pin register              register in the window                    has a whole cycle for 40 um
                                      column
B2     beat register                  macro input register          M5, M4      one fan-out buffer per half
                                                                                of the column (north, south)
B3     macro output (cycle 1)         distribution register at the  M4, M5, M7  none inside the column; the
                                      array west edge (cycle 2)                 select tree is placed along it
B4     distribution register, one     lane registers (cycle 3)      M6, M4      one per copy at mid-array,
       copy per four columns                                                    about 50 um east
B5     input port (355 ps budget),    pin register, then beat       M5          none
       then pin register              register in the current
                                      channel
B6     beat register                  macro input register          M4          none
B7     macro output                   row register at the top of    M5, M7      one at mid-height of the
                                      the array, then lane                      array for the second stage
                                      registers (cycle 3)
B8     column accumulators (cycle 5)  cost selection (cycle 6)      M4, M6      none
=====  =============================  ============================  ==========  ==============================

B3 was planned as the tightest stage. The macro's access time (218 ps
in its timing view, which has a typical corner only and gets a 10%
derate) left about 560 ps at 888.9 ps, and leaves about 470 ps at
800 ps, for 70 um of column wire, a three-level select and the run to
the array edge. Should the placed design miss it, the specification
keeps cycles 11 and 12 spare, and a register in the logic column at the
bank's east edge becomes a second station of B3.

4 Conformance
=============

4.1 Check
---------

``make check-bus`` holds the finished layout to this plan. It reads the
final database with its extracted parasitics, the SS libraries and the
functional constraints, so the 5% derate, the 10% SRAM derate and the
setup uncertainty of those constraints apply. Each station is the set of
registers whose names match its pattern, and it conforms when the
outline of every one of them lies wholly inside its region. The station
patterns and the derivation of the regions are kept once, in
``flow/bus_regions.tcl``, which placement reads as well. Each stage
conforms when its worst setup slack against the 800 ps period is zero
or more. The check prints both tables and exits non-zero on a miss. It
also fails on a missing input, on a station that matches no register and
on a stage that has no path. ``BUS_SHRINK_UM`` shrinks every region by
that many microns on each side, and ``BUS_FINAL_DIR``, ``BUS_SDC`` and
``BUS_REGIONS`` name another layout, constraints file or region file.

4.2 Regions
-----------

The regions are derived from the macro places and pins of the layout,
as listed below. The array is taken as centred under the current bank,
so its east edge lies as far east of the current channel's centre as
the window bank lies west of it. The west crossing region starts 20 um
below the lowest ``nbr_in`` pin (``crossing_depth`` in
``flow/settings.tcl``), where the window column region ends. The bounds
are those of the layout in section 4.5.

===============  ======================================  ================  ================
Region           Bounds                                  x (um)            y (um)
===============  ======================================  ================  ================
West crossing    window column, from 20 um below the     19.04 to 30.89    129.07 to 162.00
                 lowest ``nbr_in`` pin to the top of
                 the bank
Window column    east edges of the west window macros    19.04 to 30.89    2.16 to 129.07
                 to west edges of the east ones, from
                 the bank's foot to the west crossing
Current channel  between the two current macros, from    128.99 to 156.98  116.64 to 163.62
                 their south edge to the core top
Array            window bank east edge to the mirrored   47.61 to 238.36   2.16 to 116.64
                 line, core bottom to the current
                 bank's south edge
Cost selection   east half of the array, from the        142.99 to 238.36  2.16 to 116.64
                 current channel's centre to the
                 mirrored line
===============  ======================================  ================  ================

Left free, the entry registers of the west crossing slice were placed 30
to 60 um below the ``nbr_in`` pins, and ``nbr_in_data`` kept 31.3 ps of
placed setup slack. In their own region it kept 60.6 ps
(runs/117-port-registers.rst).

The first plan placed cost selection in a strip east of the array over
the full core height (x = 238.36 to 259.52 um). The finished layout of
commit f744042 (run 009) shows that strip to be the wrong place. It is
21.2 um wide, the statistics bank fills its south 42 um, and at
placement it held 266 um2 of cells, half of them the result queue. The
column accumulators end between x = 140.4 and 201.7 um (5% and 95% of
the 768 registers), and the 800 select inputs lie just east of them,
between x = 134.5 and 221.3 um, with 762 of them east of the current
channel's centre. Held in the old strip, every select input would be 20
to 100 um farther from its accumulator, on the stage that also holds the
16 by 8 bit gain product and had 54.7 ps to spare. Cost selection
therefore takes the east half of the array, where the column outputs
are, and the accumulators keep the whole array as their region.

4.3 Placement
-------------

Placement holds every station to its region. The layout tool closes
every region that holds cells to all cells outside its group, whatever
the region type, so a region cannot hold the station registers alone.
Holding only those, the first four regions left 9,850 um2 of other cells for
7,720 um2 of rows outside them, and global placement stopped at 127.6%
utilization (GPL-0301). The regions are therefore set after the free
global placement, and each takes, besides its station registers, every
other cell that stands inside its box. Legalization then moves the station
registers that lie outside into their boxes. After timing repair, every
cell that is not a station register joins the region that it stands in,
or none. The clock tree and the later repairs add cells that join no
group, so the regions are removed at the end of detailed placement,
which writes the stations against their regions to
``build/place/reports/bus_stations.txt``. The 5,830 station registers
of run 120 are then fixed, and the legalizer of the later stages places
the clock and repair buffers around them (runs/060-integration.rst).

The placement boxes lie 4 um inside the regions of section 4.2, because
after placement the clock tree stage moved station registers by up to
3.6 um in the layout of run 009. Since cost selection takes the east
half of the array, the array's own box ends at the channel centre, and a
station of the array may stand in either box. The boxes of the layout
in section 4.5 are listed below with the cells that they took from
global placement.

===============  ================  ================  ======
Box              x (um)            y (um)            Cells
===============  ================  ================  ======
West crossing    23.04 to 26.89    133.07 to 158.00  128
Window column    23.04 to 26.89    6.16 to 125.07    1,226
Current channel  132.99 to 152.98  120.64 to 159.62  2,251
Array            51.61 to 142.99   6.16 to 112.64    37,278
Cost selection   146.99 to 234.36  6.16 to 112.64    24,543
===============  ================  ================  ======

Each box lies 4 um inside its region, so 8 um separate the boxes of the
west crossing and the window column (``bus regions:`` lines of
``build/place/6_global_place.log``, run 120).

4.4 Stations
------------

The stations and the registers that stand for them are listed below. A
macro station needs no region, because the floorplan places the macros.
The slot and bank port registers are timed with the write bus that
shares their macro pins.

==============  ===================================================  =================  =======
Station         Registers                                            Region             Buses
==============  ===================================================  =================  =======
ref_pins        ``u_ref_port/pin_data``                              window column      B1
crossing_entry  ``u_crossing_west/entry_data``, ``hold_data``        west crossing      .
window_beat     ``u_window_buffer/write_data``                       window column      B1, B2
window_ports    ``u_window_buffer/slot_address``, ``slot_enable``,   window column      B2
                ``slot_write``
distribution    ``u_cost_array/window_copy``                         array              B3, B4
lanes           ``plain_pair``, ``comp_pair`` and their carries      array              B4, B7
                in every ``u_column``
cur_pins        ``u_cur_port/pin_data``                              current channel    B5
current_beat    ``u_current_buffer/write_data``                      current channel    B5, B6
current_ports   ``u_current_buffer/bank_address``, ``bank_enable``,  current channel    B6
                ``bank_write``
current_rows    ``u_cost_array/current_plain_row``,                  array              B7
                ``current_comp_row``
accumulators    ``sad_plain``, ``sad_comp``, ``block_sum`` in        array              B8
                every ``u_column``
select_inputs   ``u_cost_select/comp_scaled``, ``plain_sad``,        cost selection     B8
                ``block_hold``
==============  ===================================================  =================  =======

The crossing_entry station belongs to no bus of this plan, since the
crossing bus is 64 bits wide. It is held to its region so that the
``nbr_in`` pins reach it over a short wire.

4.5 Result
----------

The check ran in the whole sign-off of run 120, on the finished layout
of release 2.0 (``build/bus/bus_check.txt``). Every station lies in its
region, as listed below.

==============  ===============  =========  ======  ===========  ======
Station         Region           Registers  Inside  Distance um  Result
==============  ===============  =========  ======  ===========  ======
ref_pins        window column    128        128     0            pass
crossing_entry  west crossing    128        128     0            pass
window_beat     window column    128        128     0            pass
window_ports    window column    54         54      0            pass
distribution    array            608        608     0            pass
lanes           array            2,560      2,560   0            pass
cur_pins        current channel  128        128     0            pass
current_beat    current channel  256        256     0            pass
current_ports   current channel  16         16      0            pass
current_rows    array            256        256     0            pass
accumulators    array            768        768     0            pass
select_inputs   cost selection   800        800     0            pass
==============  ===============  =========  ======  ===========  ======

Every bus meets the period of 800 ps. The routed stages are listed
below.

=====  ==================================  ========  =========
Bus    Stage                               Slack ps  Of period
=====  ==================================  ========  =========
B1     ``ref_data`` to ref_pins            34.7      4.3%
B1     ref_pins to window_beat             463.4     57.9%
B2     window_beat to window macros        209.5     26.2%
B2     window_ports to window macros       333.2     41.7%
B3     window macros to distribution       67.2      8.4%
B4     distribution to lanes               20.0      2.5%
B5     ``cur_data`` to cur_pins            133.1     16.6%
B5     cur_pins to current_beat            496.6     62.1%
B6     current_beat to current macros      259.2     32.4%
B6     current_ports to current macros     326.4     40.8%
B7     current macros to current_rows      201.6     25.2%
B7     current_rows to lanes               20.2      2.5%
B8     accumulators to select_inputs       20.2      2.5%
=====  ==================================  ========  =========

The stages into the lane registers and B8 stand at 20.0 to 20.2 ps,
the setup floor of the power recovery after routing, which swaps cells
to a slower flavour as long as every path through them keeps that floor
(specification, section 6.4). The port stages of B1 and B5 are timed
with the input budgets of 480 and 355 ps, and the stages from the pin
registers to the beat registers keep more than half the period. B3,
which section 3 expected to be the tightest, has 67.2 ps to spare. No
bus stage sets the block's worst setup slack at SS, which is +5.8 ps by
sign-off (run 120).

The check was seen to fail on bad inputs. On the layout of run 020, a
copy of the region file with the cost selection region moved 10 um east
left 87 select inputs outside (6.32 um), and with every region shrunk by
4.5 um all nine stations missed. On the layout of run 009, a copy of the
constraints with the period cut to 838.9 ps failed B4, B7 (into the
lanes) and B8 at -16.8, -26.4 and -4.5 ps. The distance of a register
from its placement box was measured on the layout of run 020 only, where
the farthest (of current_beat) stood 1.7 um outside its box. These
tests were made before the pin registers joined the plan.

The check leaves the layers and repeaters of section 3 unchecked, and
also the port places and hold.
