=======================================
Bandoneon-IME interface
=======================================

1 Overview
==========

This document gives what is seen at the ports and registers of the
``ime`` block, completely enough to verify the block from. The function
behind it (search order, costs, estimation and result beats) is in the
block specification, section 2. It describes the 1.25 GHz grade,
release 2.2. Release 2.1 added two result stall flags to ``STATUS`` and
reads 0x02 in the revision field of ``ID`` (section 4.3). Release 2.2
keeps that function and revision, refuses a ``ROW_CMD`` at the edge where
the register side sees a take (section 4.1) and passes each reset to the
other domain through a synchronizer (section 5). Release 2.0 has no
flags and reads 0x01. The 1.125 GHz part, release 1.2, has the
same ports, budgets, registers and protocol as release 2.0 at its own
clocks.

2 Ports
=======

The clocks of the 1.25 GHz grade are listed below. The 1.125 GHz part
runs ``clk`` at 888.9 ps and ``axi_clk`` at 1,777.8 ps.

=========  ==============  =========  ===========
Clock      Frequency       Period     Modes
=========  ==============  =========  ===========
clk        1.25 GHz        800 ps     func
clk        100 MHz         10 ns      shift
axi_clk    625 MHz         1,600 ps   func
=========  ==============  =========  ===========

Every port has a prefix by interface. Budgets count from the mean clock
arrival at the registers, and each port is driven by a BUFx2_ASAP7_75t_L
and loaded with 4 fF. The budgets are the neighbours' clock-to-output
delay and wire, so they are the same in picoseconds for both grades. The
ports are listed below.

==================  =====  ======  =========  ============  ==================================
Port                Dir.   Width   Clock      Budget (ps)   Function
==================  =====  ======  =========  ============  ==================================
``clk``             in     1       .          .             core clock
``rst_n``           in     1       async      .             core reset, active low, low for at least four ``clk`` cycles
``axi_phase``       in     1       clk        400           high in every second ``clk`` cycle
``ref_data``        in     128     clk        480           reference stripe beat
``ref_valid``       in     1       clk        480
``ref_ready``       out    1       clk        480
``nbr_in_data``     in     64      clk        445           neighbour's result beat
``nbr_in_valid``    in     1       clk        445
``nbr_in_ready``    out    1       clk        445
``cur_data``        in     128     clk        355           current block beat
``cur_valid``       in     1       clk        355
``cur_ready``       out    1       clk        355
``res_data``        out    64      clk        400           result beat
``res_valid``       out    1       clk        400
``res_ready``       in     1       clk        400
``nbr_out_data``    out    64      clk        445           neighbour's result beat, passed on
``nbr_out_valid``   out    1       clk        445
``nbr_out_ready``   in     1       clk        445
``s_axi_aresetn``   in     1       async      .             AXI reset, active low
``s_axi_aw*``       .      .       axi_clk    710           write address (13 bits)
``s_axi_w*``        .      .       axi_clk    710           write data (32 bits, 4 strobes)
``s_axi_b*``        .      .       axi_clk    710           write response
``s_axi_ar*``       .      .       axi_clk    710           read address (13 bits)
``s_axi_r*``        .      .       axi_clk    710           read data and response
``scan_en``         in     1       clk        4,000 shift   scan shift enable
``test_mode``       in     1       static     .             holds clock gates open
``scan_in``         in     16      clk        4,000 shift   chain inputs
``scan_out``        out    16      clk        4,000 shift   chain outputs
==================  =====  ======  =========  ============  ==================================

All streaming ports use valid/ready. A transfer happens at a rising edge
of ``clk`` where both are high. A source keeps its valid high and its data
stable until the transfer. The one exception is a row that a reset ends,
after which the ``ref`` and ``cur`` sources withdraw any beat that they
offer (section 5). Ready outputs never depend combinationally on the
valid inputs.

Every streaming input enters a register at its pins, and every streaming
output, the ready outputs included, comes from a register at its pins
(block specification, section 4.6). A source therefore sees a ready one
cycle after the state of the block changes, and a ready may fall
although the block could still take a beat. The protocol is plain
valid/ready and is unchanged. ``res_ready`` and ``nbr_out_ready`` act in
the cycle in which they are high. Each ready and valid output still
falls as soon as a reset input is asserted.

The AXI4-Lite slave has no ``awprot`` or ``arprot``. It is clocked by
``axi_clk``, so its inputs are sampled, and its outputs change, only at
rising edges of ``clk`` that follow a cycle in which ``axi_phase`` was
high.

The scan ports serve the shift mode alone (block specification, section
5.4). In functional mode ``scan_en`` and ``test_mode`` are held low, and
``scan_in`` has no effect. What ``scan_out`` carries then depends on the view
of the block, as given below.

====================  ======================================================
View                  ``scan_out[k]`` in functional mode
====================  ======================================================
RTL                   tied low
Synthesized netlist   tied low
Finished block        inverted output (QN) of the last flop of chain ``k``
====================  ======================================================

The chains are stitched by location after global placement, so the
register that ends each chain is known only from the chain list that the
layout writes beside the placement. In the finished block ``scan_out``
therefore follows the state of that register, changes only at rising
edges of ``clk`` and has no function. A receiver must ignore it while
``scan_en`` is low. The testbench changes its inputs at falling edges of
``clk`` and checks in every run that ``scan_out`` does not move with them,
which all three views meet. It also prints whether ``scan_out`` stayed
low.

3 Streams
=========

3.1 Reference stripes (west)
----------------------------

A row takes ``L + 4`` stripes of 96 beats each, in the order of the
block specification, section 2.1. ``ref_ready`` is high while the slot
that takes the next stripe is free, and low once the row's last stripe
has been taken. The first beat of a row is accepted only after its row
command.

3.2 Current blocks (north)
--------------------------

A row takes ``L`` blocks of 16 beats. ``cur_ready`` is high while a bank
is free for the next block of the row, and low once the row's last block
has been taken. Block ``n + 1`` is taken while block ``n`` is searched.

3.3 Results (east)
------------------

Each macroblock gives four beats (block specification, section 2.7). The
result queue holds eight beats, and the engine does not start a
macroblock until the queue can take its four beats. ``res_valid`` falls
only after a transfer or at a core reset.

The first beat of each reference (beats 0 and 2) carries two flags,
which tell mode decision that a best vector lies on the edge of the
search range. Release 1.1 sends zeros in bits 20 and 19. The flags are
given below.

=====  ================================  ===============================================
Bit    Flag                              Set when
=====  ================================  ===============================================
20     plain edge                        the best plain vector has ``dx`` of -32 or +31,
                                         or ``dy`` of -16 or +15
19     compensated edge                  the best compensated vector (sent in beat 1 or
                                         3) has ``dx`` of -32 or +31, or ``dy`` of -16
                                         or +15
=====  ================================  ===============================================

A vector one step inside an edge (``dx`` of -31 or +30, ``dy`` of -15 or
+14) and every vector further in, ``dx`` = -1 and ``dy`` = -1 among them,
leave its flag at 0.

3.4 Crossing bus
----------------

``nbr_in`` to ``nbr_out`` is a pipeline of three register slices. Beats
keep their order and content. A beat accepted at edge ``t`` raises
``nbr_out_valid`` at edge ``t + 2`` and leaves at edge ``t + 3`` when
``nbr_out_ready`` is high. The slices take a beat
in every cycle while their output is taken, and hold up to six beats.

4 Registers
===========

Registers are 32 bits wide at word-aligned byte addresses of the 13-bit
AXI address. Write strobes select the bytes written. The map is given
below.

========  ================  ======  ==========  ========================================================
Address   Name              Access  Reset       Fields
========  ================  ======  ==========  ========================================================
0x000     ``ID``            RO      see 4.3     block identifier, bits 7:0 revision
0x004     ``CONFIG``        RO      COLUMNS     bits 7:0 ``COLUMNS``
0x008     ``STATUS``        RO      0           bit 0 row active, bit 1 command pending, bit 2 core
                                                in reset, bits 4:3 result stall flags (4.3), bits
                                                15:8 index of the macroblock in search
0x00C     ``ROW_CMD``       WO      .           bits 8:0 row length ``L`` (1 to 256), bit 16 frame start
0x010     ``LAMBDA``        RW      4           bits 7:0 motion-vector cost weight
0x014     ``GAIN_SEED0``    RW      64          bits 7:0 gain seed of reference 0
0x018     ``OFFSET_SEED0``  RW      0           bits 8:0 offset seed of reference 0, two's complement
0x01C     ``GAIN_SEED1``    RW      64          bits 7:0 gain seed of reference 1
0x020     ``OFFSET_SEED1``  RW      0           bits 8:0 offset seed of reference 1, two's complement
0x024     ``MB_COUNT``      RO      0           macroblocks completed since the core reset, which
                                                alone clears it
0x800     ``REF_STATS``     RO      .           256 entries of 8 bytes, reference statistics
0x1000    ``MATCH_STATS``   RO      .           256 entries of 8 bytes, match statistics
========  ================  ======  ==========  ========================================================

Address bits 1:0 are ignored. Unused bits read as zero. Bytes of
``ROW_CMD`` written without their strobe count as zero. A macroblock
counts as completed when its search of reference 1 ends and its beats
enter the result queue. Entry ``e`` of a statistics memory is read as
two words: address ``base + 8e`` returns bits 31:0 and ``base + 8e + 4``
bits 63:32 of the word whose fields are given in the block specification,
section 4.2. ``ROW_CMD`` reads as zero.

4.1 Responses
-------------

The responses are listed below. Every other access gets OKAY.

=========================================================  ==========================
Access                                                     Response
=========================================================  ==========================
Read or write outside the map (0x028 to 0x7FF, 0x1800 to   DECERR
0x1FFF)
Write to a read-only register or a statistics memory       SLVERR, ignored
Write to ``ROW_CMD`` with ``L`` of 0 or above 256          SLVERR, dropped
Write to ``ROW_CMD`` while the command buffer is full      SLVERR, dropped
Write to ``ROW_CMD`` while the core is in reset            SLVERR, dropped
Read of a statistics memory while the core is in reset     SLVERR, data 0
=========================================================  ==========================

The command buffer is full from the ``axi_clk`` edge after a ``ROW_CMD``
is accepted up to and including the first ``axi_clk`` edge after search
control takes the command, as ``STATUS`` bit 1 shows. The core is in
reset, for these responses and for ``STATUS`` bit 2, as the register side
sees it through its synchronizer: from the second ``axi_clk`` edge after
``rst_n`` falls to the second ``axi_clk`` edge after the core's release
(block specification, section 5.2). A write or read whose handshake falls
at the first or second edge after ``rst_n`` falls is taken as usual. The
command that such a write leaves in the buffer is dropped when the
register side sees the reset, and such a statistics read is then
answered with SLVERR.

4.2 Handshakes
--------------

The slave takes one write and one read at a time, independently.
``s_axi_awready`` and ``s_axi_wready`` rise together, for one cycle,
when both address and data are valid and no write response is waiting.
``s_axi_bvalid`` follows in the next ``axi_clk`` cycle and stays high
until ``s_axi_bready``. ``s_axi_arready`` is high while no read is in
progress. A register read gives ``s_axi_rvalid`` in the next ``axi_clk``
cycle. A statistics read waits for a free cycle of its memory and gives
``s_axi_rvalid`` after at most 8 ``axi_clk`` cycles. While the AXI domain
is in reset every AXI ready and valid output is low. A statistics read
that waits when the register side sees a core reset is answered at once
with SLVERR.

4.3 Revision and result stall flags
------------------------------------

The parts differ only in ``ID`` and in ``STATUS`` bits 4 and 3, as given
below.

=========  =========  ==========  ===================================
Release    Clock      ``ID``      ``STATUS`` bits 4 and 3
=========  =========  ==========  ===================================
1.2        1.125 GHz  0x494D4501  read as zero
2.0        1.25 GHz   0x494D4501  read as zero
2.1        1.25 GHz   0x494D4502  result stall flags
2.2        1.25 GHz   0x494D4502  result stall flags
=========  =========  ==========  ===================================

Firmware tells from the revision (``ID`` bits 7:0) whether the flags
exist. Releases 2.1 and 2.2 read the same revision. A stall at the east port, where mode decision holds ``res_ready``
low, is the one loss of engine cycles that firmware cannot otherwise see.
In releases 2.1 and 2.2 the two flags report it, as given below. Both are
registers of the core domain, clocked by ``clk``.

=====  =========================  ==================================================  =========================
Bit    Flag                       Set                                                 Cleared
=====  =========================  ==================================================  =========================
3      result stall in this       at every ``clk`` edge that ends a cycle in which     by a core reset, and by
       frame                      the next macroblock of the running row is ready      the take of a frame-start
                                  to start and the result queue cannot take its        row command
                                  four beats
4      result stall in the        at the take of a frame-start row command, to the    by a core reset
       previous frame             value that bit 3 has in that cycle
=====  =========================  ==================================================  =========================

The next macroblock is ready to start when its current block has been
compensated for both references and its stripes are loaded, while the
row is not aborting. The engine then waits for room in the result queue,
which holds eight beats and must have room for all four beats of the
macroblock (section 3.3). Bit 3 stays set until it is cleared, so it
records whether the engine waited for the queue at any time since the
last frame-start take. A row command without the frame-start bit leaves
both flags as they are.

A frame-start row command is taken from the command buffer at the
``clk`` edge at which its row starts. At that edge bit 4 takes the value
of bit 3 (a flag already set, or its set condition in the cycle before
the edge) and bit 3 clears. The set condition cannot hold at a take,
because a row starts only while no row is active. Bit 4 then holds until
the next frame-start take. Firmware that writes the next frame-start
command while the last row of a frame runs therefore finds the stall
record of that frame in bit 4 throughout the next frame, while bit 3
starts again from zero.

The flags follow the resets as given below.

======================  ======================================================
Reset                   Flags
======================  ======================================================
Core reset (``rst_n``)  both clear at the first rising edge of ``clk`` after
                        ``rst_n`` falls, and stay clear until the release and
                        a new set or take
AXI reset alone         both keep their value. A row that the AXI reset
                        ends is aborting, so it sets bit 3 no more
======================  ======================================================

Both flags have no value before the first core reset. A ``STATUS`` read
returns the flags as they stand before the ``axi_clk`` edge at which the
read address is taken (``s_axi_arvalid`` and ``s_axi_arready`` high). A
set, clear or frame-start take at that same edge is seen by the next read
and not by this one. A read in the first ``axi_clk`` cycle after a core
reset ends returns both flags clear, and one after an AXI reset ends
returns the flags as they were before it.

5 Requests that meet
====================

The outcome where two requests meet on one address or resource is given
below.

=====================================================  ============================================
Case                                                   Outcome
=====================================================  ============================================
AXI read and write of one register accepted in the     the read returns the value before the write
same cycle
Statistics read of an entry that the engine writes     the read returns the whole old or the whole
around the same time                                   new word; the order is free
Write of ``LAMBDA`` during a search                    acts from the next macroblock
Write of a seed during a row                           acts from the next frame-start row
Write of ``ROW_CMD`` while a row runs                  waits in the command buffer, then starts the
                                                       next row
Write of ``ROW_CMD`` handshaken at the first           SLVERR, dropped, since the buffer is still
``axi_clk`` edge after search control takes the        full; ``STATUS`` bit 1 is still set before
buffered command                                       that edge
Statistics read during a core reset                    SLVERR, data 0, never a hang, also where the
                                                       read was taken before the register side saw
                                                       the reset
``STATUS`` read taken at the edge of a flag's set,     returns the flags before that edge
clear or frame-start take (releases 2.1 and 2.2)
``ref`` or ``cur`` beat offered during a core reset    not taken (ready low), and after the reset
                                                       not taken until the next row command; the
                                                       source withdraws the beat and starts the
                                                       next row at beat 0, and firmware has both
                                                       sources flushed before the next ``ROW_CMD``
``ref`` or ``cur`` beat offered during an AXI reset    not taken from the first ``clk`` edge that
                                                       sees the synchronized AXI reset, and not
                                                       until the next row command; the source
                                                       withdraws the beat and starts the next row
                                                       at beat 0, and firmware has both sources
                                                       flushed before the next ``ROW_CMD``
Buffered command during an AXI reset                   taken only where its take falls at a
                                                       ``clk`` edge up to the first ``axi_clk``
                                                       edge after ``s_axi_aresetn`` falls, and its
                                                       row then ends at once
``nbr_in`` beat offered during a core reset            not taken; ``nbr_in_ready`` rises at the
                                                       third ``clk`` edge after ``rst_n`` rises,
                                                       so a beat is first taken at the fourth
``nbr_in`` beat offered during an AXI reset            taken as usual
=====================================================  ============================================
