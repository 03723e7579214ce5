=======================================
Bandoneon-IME block specification
=======================================

1 Design
========

Bandoneon-IME is the integer motion search engine of a broadcast
H.264/HEVC encoder. It searches each 16x16 luma macroblock against two
references over horizontal offsets -32 to +31 and vertical offsets -16 to
+15, which is 2,048 candidates per reference. Every candidate gets a plain
SAD and an illumination-compensated SAD, and the engine returns the best
candidate of each kind for each reference, together with the weighted
prediction parameters (gain and offset) that it used.

The block is one flat ASAP7 level named ``ime`` with the top module ``ime``.
It comes in two grades with the same function, outline, signal pins and
supply straps, both timed at the SS corner, 0.63 V and 100 C. The
mainline builds the 1.25 GHz grade (800 ps) as release 2.2, a new
layout of the sources of release 2.0 with the patches of releases 2.1
and 2.2 (section 6.6). Release 2.1 added two result stall flags to
``STATUS``, and release 2.2 mends the command buffer at a take and the
reset crossings between the domains (section 5.2). The 1.125 GHz part
(888.9 ps) is release 1.2, which is built from its own commit
(99c6823). The encoder hands each engine whole macroblock rows and
carries its engines side by side, each passing its neighbour's result
bus from west to east. Seven engines carry 4Kp60 at 1.25 GHz, and eight
at 1.125 GHz (section 4.4).

The sizing parameter is ``COLUMNS``, the number of candidate columns of
the cost array. It is 16 or 8, the two values that divide the 64
horizontal offsets into stripe-aligned groups. It is fixed at the first
synthesis to the value whose cell count is nearest 50,000 (section 8).

The reference documents *Memory Architecture for Data-Intensive Image
Processing* (the column-banked line memory of its section on search
windows) and *Speed-Area Optimized FPGA Implementation of Full Search
Block Matching* (the systolic candidate columns and the running block sum)
describe the two ideas that the window buffer and the cost array follow.

2 Operation
===========

2.1 Rows and macroblocks
------------------------

Firmware starts every macroblock row with a row command (register
``ROW_CMD``, see the interface document) that gives the row length ``L``
(1 to 256 macroblocks) and whether the row starts a frame. The engine then
takes, on the west port, exactly ``L + 4`` reference stripes, and on the
north port exactly ``L`` current blocks, in order.

A reference stripe is 16 pixels wide and 48 rows high, and holds both
references. It arrives as 96 beats of 128 bits: rows 0 to 47 of reference
0, then rows 0 to 47 of reference 1. Pixel ``i`` (0 to 15, west to east)
of a beat is in bits ``8i+7`` to ``8i``. Stripe ``s`` (``s`` = -2 to
``L + 1``) covers picture columns ``16s`` to ``16s + 15`` and rows
``16y - 16`` to ``16y + 31`` of macroblock row ``y``. The fetch unit pads
outside the picture, and the engine does not see the picture edges.

A current block is 16 beats, rows 0 to 15 of the macroblock, with the same
pixel order.

The row proceeds as follows.

1. Row start fill. Stripes -2 to 2 are loaded, the statistics of stripes
   0 to 2 (those below ``L``) are computed, current block 0 is loaded and
   compensated for both references. A frame-start row first loads the
   firmware seeds (section 2.5).
2. Macroblock ``n`` (0 to ``L - 1``) is searched over the live stripes
   ``n - 2`` to ``n + 2``. Meanwhile stripe ``n + 3`` is loaded into the
   spare slot and its statistics are computed, and current block ``n + 1``
   is loaded and compensated. During the last macroblock (``n = L - 1``)
   no stripe is accepted or awaited, and no current block.
3. At each macroblock boundary the spare slot becomes live and the slot of
   stripe ``n - 2`` becomes the spare.

The row ends once the estimator has refined reference 1 on the last
macroblock and written its match statistics. Row active (``STATUS`` bit
0) then clears at the 34th ``clk`` edge after the edge that takes the last
result beat at the east port, with ``res_ready`` held high, and a
buffered command is taken at the next edge. A row command that arrives while a row runs waits in a
one-entry command buffer and starts the next row's fill after the row
ends. Search control takes the buffered command at the ``clk`` edge at
which the next row starts, and the register side sees the take at the
next ``axi_clk`` edge. Until that edge the buffer counts as full, so a
``ROW_CMD`` write handshaken at it is refused (interface, section 4.1).

2.2 Search order
----------------

A pass is one reference ``r``, one group ``g`` of ``COLUMNS`` adjacent
horizontal offsets and one vertical offset ``dy``. It reads 16 reference
rows, one a cycle, and every column accumulates one candidate over those
rows. The candidate of column ``c`` (0 to ``COLUMNS - 1``) has the vector

::

    dx = -32 + COLUMNS * g + c
    dy = -16 ... +15

A macroblock takes 2 x (64 / ``COLUMNS``) x 32 passes, which is 65,536 /
``COLUMNS`` read cycles (4,096 at 16 columns). Reference 0 is searched
first, then reference 1. Within a reference the groups run from west to
east (``g`` rising), and within a group ``dy`` runs from -16 to +15.
Passes follow each other with no idle cycle, including the change from
reference 0 to reference 1. The search order of candidates is therefore
``r``, then ``g``, then ``dy``, then ``c``, each rising.

Row ``j`` (0 to 15) of a pass reads window row ``w = 16 + dy + j`` of
reference ``r``, that is word ``48r + w`` of two adjacent live stripes:
stripe ``n - 2 + floor(COLUMNS * g / 16)`` and the one east of it. The
32 pixels of this window row are numbered 0 to 31 from west to east.
Column ``c`` uses pixels ``b + c`` to ``b + c + 15``, where ``b = (COLUMNS
* g) mod 16``.

2.3 Costs
---------

For a candidate with window pixels ``R(j, i)`` (row ``j``, pixel ``i`` of
the candidate block), current pixels ``P(j, i)`` and compensated current
pixels ``Q_r(j, i)`` of reference ``r``:

::

    SAD_plain = sum over j, i of |R(j, i) - P(j, i)|          (16 bits)
    SAD_comp  = sum over j, i of |R(j, i) - Q_r(j, i)|        (16 bits)
    block_sum = sum over j, i of R(j, i)                      (16 bits)

The motion-vector cost uses the length of the signed Exp-Golomb code of
the vector difference to the predictor ``(px, py)``:

::

    bits(v)   = 2 * floor(log2(k + 1)) + 1,  k = 2v - 1 for v > 0, k = -2v otherwise
    mv_cost   = lambda * (bits(dx - px) + bits(dy - py))
    cost_plain = SAD_plain + mv_cost
    cost_comp  = ((SAD_comp * gain) >> 6) + mv_cost

``lambda`` is the 8-bit shadow of register ``LAMBDA`` and ``gain`` is the
gain that compensated the current block for reference ``r``. Both costs
are 20-bit unsigned values and never saturate (the largest is 266,220).

The predictor of reference ``r`` for macroblock ``n`` is the best vector
of the chosen kind of macroblock ``n - 1`` of the same row for reference
``r``, and (0, 0) for ``n = 0``.

The engine keeps, for each reference, the candidate of lowest
``cost_plain`` and the candidate of lowest ``cost_comp``. Between equal
costs the candidate earlier in search order is kept. The chosen kind of a
reference is compensated only when the best ``cost_comp`` is strictly
lower than the best ``cost_plain``.

2.4 Statistics
--------------

The DC of a block is the sum of its 256 pixels (16 bits, the mean with 8
fraction bits). Its MAD is the sum of the absolute differences to the
rounded mean:

::

    DC   = sum of p
    mean = (DC + 128) >> 8
    MAD  = sum of |p - mean|                                  (16 bits)

The reference macroblock of stripe ``s`` and reference ``r`` is the 16x16
block in rows 16 to 31 of that reference of the stripe. Its DC is summed
as the stripe loads and its MAD from a second read of its 32 rows (both
references) once the stripe is in its slot. Both are written to entry
``s`` of the reference statistics for ``0 <= s < L`` only.

The current block's DC is summed as it arrives. Its MAD is summed while
its rows are read back for the reference-0 compensation.

The matched DC of reference ``r`` is the ``block_sum`` of the best
compensated candidate of that reference.

2.5 Gain and offset estimation
------------------------------

Each reference has a running gain and offset. The gain is unsigned with 6
fraction bits and is held between 16 and 255 (0.25 to 3.98). The offset is
a signed pixel value held between -256 and 255. A frame-start row loads
both from the seed registers, clamped to the same ranges, before its
first compensation. Otherwise the running values carry on from the
previous macroblock, across row boundaries too.

After the search of reference ``r`` on macroblock ``n``, the estimator
refines that reference's values. Let ``dx`` be the horizontal offset of
the best compensated candidate. All shifts of signed values are
arithmetic (they round toward minus infinity).

::

    k         = (dx + 8) >> 4                                  (-2 to 2)
    m         = min(max(n + k, 0), L - 1)
    MAD_ref   = MAD of reference r in reference statistics entry m

    if MAD_ref == 0:
        gain_blk = gain_old
    else:
        gain_blk = min(max((MAD_cur * 64 + (MAD_ref >> 1)) / MAD_ref, 16), 255)

    offset_blk = (DC_cur * 64 - gain_blk * DC_match + 8192) >> 14

    gain_new   = min(max((gain_old + gain_blk + 1) >> 1, 16), 255)
    offset_new = min(max((offset_old + offset_blk + 1) >> 1, -256), 255)

The division truncates. ``gain_blk`` is clamped before the offset is
derived from it, so a flat reference block cannot push the offset out of
proportion. The new values compensate the next macroblock on that
reference.

2.6 Compensation
----------------

A current row is compensated for reference ``r`` with that reference's
running gain and offset at the time:

::

    inverse = (16384 + (gain >> 1)) / gain                     (64 to 1024)
    Q(p)    = min(max(((p - offset) * inverse + 128) >> 8, 0), 255)

Macroblock ``n`` is compensated for reference 0 with the values refined
on macroblock ``n - 1`` reference 0, and for reference 1 with those
refined on macroblock ``n - 1`` reference 1. Macroblock 0 of a row uses
the running values at the row start.

2.7 Results
-----------

Each macroblock gives four 64-bit result beats on the east port, two for
each reference, in the order beat 0 to beat 3. Beats 0 and 1 carry
reference 0 and beats 2 and 3 reference 1. The first beat of a reference
holds the plain result, as the table below shows. Vectors are two's
complement and costs unsigned. Bits not listed are zero.

=======  ====================================
Bits     Beats 0 and 2
=======  ====================================
63       sequence bit
62:61    beat index
60:53    macroblock index ``n``
52       chosen kind (1 = compensated)
51:32    best plain cost
31:26    best plain ``dx``
25:21    best plain ``dy``
20       plain edge flag
19       compensated edge flag
=======  ====================================

The edge flags tell mode decision that a best vector lies on the edge of
the search range, where a better match may lie outside it. Bit 20 is set
when the best plain vector has ``dx`` equal to -32 or +31, or ``dy`` equal
to -16 or +15. Bit 19 is set by the same rule on the best compensated
vector, which is sent in the second beat. A vector one step inside an
edge (``dx`` of -31 or +30, ``dy`` of -15 or +14, and every other value)
clears its flag. Release 1.1 sends zeros in bits 20 and 19, so a beat
whose flags are zero reads the same in both releases.

The second beat of a reference holds the compensated result and the
weighted prediction parameters.

=======  ====================================
Bits     Beats 1 and 3
=======  ====================================
63       sequence bit
62:61    beat index
60:53    macroblock index ``n``
52:44    offset (two's complement)
43:36    gain
35:16    best compensated cost
15:10    best compensated ``dx``
9:5      best compensated ``dy``
=======  ====================================

Gain and offset are the values that compensated this macroblock for the
reference, which are the values before the estimator refines them on
this macroblock.

The sequence bit is bit 0 of the number of macroblocks that the engine
has completed since the last core reset, so the first macroblock after a
core reset carries 0. A macroblock counts as completed, for ``MB_COUNT``
and for the sequence bit, when its search of reference 1 ends and its
beats enter the result queue. Mode decision drops a group whose beat indices are
not 0 to 3 under one sequence bit.

2.8 Crossing bus
----------------

The neighbour's result bus enters at ``nbr_in`` and leaves at ``nbr_out``
unchanged and in order. It passes three register slices, each of which
holds up to two beats and accepts a beat in every cycle while its output
is taken. A beat accepted at edge ``t`` raises ``nbr_out_valid`` at edge
``t + 2`` and leaves at edge ``t + 3`` when the bus is not stalled.

3 Ports
=======

The ports are listed with their timing in the interface document,
section 2. Every port belongs to one interface and carries its prefix.
All interfaces use valid/ready handshakes (a transfer happens at a rising
edge of ``clk`` where both are high), apart from the AXI4-Lite slave on
``axi_clk``. Every streaming input enters a register at its pins, and
every streaming output comes from one (section 4.6).

4 Architecture
==============

4.1 Units
---------

The RTL has one module per file. The units and the macros that each owns
are listed below.

=====================  ======================  =====================================================
Module                 Macros                  Function
=====================  ======================  =====================================================
``window_buffer``      12 x fakeram7_128x64    Six stripe slots of two macros (8 pixels each). Word
                                               ``48r + w``. Writes the loading stripe, reads two
                                               adjacent live stripes (256 bits) every search cycle,
                                               reads the spare back for the MAD.
``current_buffer``     2 x fakeram7_64x256     Two ping-pong banks. Word ``16r + j`` holds the plain
                                               row in bits 127:0 and the compensated row of
                                               reference ``r`` in bits 255:128. Compensates by
                                               read-modify-write, one row every two cycles through
                                               eight multipliers.
``stats_estimator``    2 x fakeram_256x64      Reference and match statistics, divider, gain and
                                               offset refinement, seed loading.
``cost_array``,        none                    ``COLUMNS`` columns of 16 lanes. Each lane forms both
``cost_column``                                absolute differences. Each column sums its lanes and
                                               accumulates both SADs and the block sum over a pass.
``cost_select``        none                    Motion-vector cost, gain product, minimum trees, best
                                               registers of both kinds.
``search_control``     none                    Row command, fill, pass sequence, addresses, bank
                                               swap and stalls.
``result_queue``       none                    Packs two beats per reference with the range edge
                                               flags and drives the east port from its head
                                               register. Holds eight beats.
``stream_port``        none                    Pin registers of the reference and the current
                                               stream, instantiated twice.
``crossing_entry``     none                    West slice of the crossing bus, whose first
                                               register is the pin register.
``crossing_slice``     none                    One 64-bit register slice, for the centre and east.
``axi_regs``           none                    AXI4-Lite slave, registers, statistics read-back.
``reset_crossing``     none                    The other domain's reset, taken through two stages of
                                               this domain's clock (section 5.2).
``sram_128x64``,       one each                Wrappers of the macros, the clock gate and the reset
``sram_64x256``,                               synchronizer. Every macro, clock gate and
``sram_256x64``,                               synchronizer is instantiated through them.
``clock_gate``,
``reset_sync``
=====================  ======================  =====================================================

4.2 Memories
------------

Stripe ``s`` of a row is kept in slot ``(s + 2) mod 6``. The two macros of
a slot hold pixels 0 to 7 (west macro) and 8 to 15 (east macro) of each
row, so a 256-bit window row is the four macros of two adjacent slots. The
statistics memories hold one 64-bit word for each macroblock position of
the row.

====================  ======================================================
Memory                Word ``e`` (bits 15:0, 31:16, 47:32, 63:48)
====================  ======================================================
Reference statistics  DC ref. 0, MAD ref. 0, DC ref. 1, MAD ref. 1
Match statistics      DC current, MAD current, matched DC ref. 0, matched
                      DC ref. 1
====================  ======================================================

The match statistics word of macroblock ``n`` is written once, after the
estimator has refined reference 1 on that macroblock.

4.3 Pipeline and latency
------------------------

The search latency is bound to 13 cycles. It is measured at the ports
(section 4.5), where it counts one edge of the current block's pin
register and the pipeline from the read address of a pass's last
reference row to the best-candidate update. Cycle 0 is the edge that
writes the read address register. The stations are listed below.

=======  ====================  ======================================================
Cycle    Place                 Work
=======  ====================  ======================================================
0        window logic column   read address and slot selects registered
1        window macros         macros capture the address
2        array west edge       macro access, 6-to-2 stripe select and the
                               distribution register, one copy per four columns
3        each column           absolute differences and first adder level
4        each column           rest of the 16-to-1 adder tree
5        column east end       both SADs and the block sum accumulated
6, 7     cost selection        motion-vector cost and gain product
8, 9     cost selection        16-to-1 minimum trees of both kinds
10       cost selection        compare with the best so far, best registers written
11, 12   spare                 a station on the window read bus if placement needs it
=======  ====================  ======================================================

The macro's own input register is a stage, so its read data is not
registered before the stripe select. The stripe select and the
distribution register share cycle 2. With the pin register's edge the
search latency is 11 cycles, which leaves two spare stations for the
window read bus. The current row follows its own address, one station
ahead, and meets the reference row at cycle 3 after one station at the
top of the array. An assertion in ``ime`` checks inside the RTL that the
update follows the read address by at most 13 edges.

4.4 Throughput
--------------

The bound is 65,536 / ``COLUMNS`` + 200 cycles per macroblock, excluding
the row start fill, which is 4,296 at 16 columns. All overhead falls at
the macroblock boundary, planned as follows.

==================================================  ======
Step at the boundary                                Cycles
==================================================  ======
Last pass of reference 1, read address to update    10
Estimator for reference 1                           40
Compensated rows of reference 1 for the next block  40
Bank swap and first read address                    8
Total, against 200                                  98
==================================================  ======

The RTL takes 86 cycles at the boundary, so a macroblock takes 4,182
cycles in a sustained row (testbench run ``test=workload``, figure
``mb_cycles``).

The compensated rows of reference 0 for the next macroblock are written
while reference 1 is searched, because that bank is then idle. Reference 1
cannot be done early, since its refined gain exists only after the last
pass. The result queue stalls the engine only when it cannot take a
macroblock's four beats at a boundary.

A 4Kp60 frame is 135 rows of 240 macroblocks. The statistics are indexed
within a row and the predictor starts at (0, 0) on each row, so an engine
takes whole rows. The busiest engine's frame is its rows at the limit of
4,296 cycles a macroblock, plus one row start fill for each row. The
table below gives what a frame leaves for each fill.

=========  =======  ============  ===================  ============  ==============
Grade      Engines  Busiest rows  Cycles at the limit  Frame cycles  Left per fill
=========  =======  ============  ===================  ============  ==============
1.125 GHz  8        17            17,527,680           18,750,000    71,901
1.25 GHz   7        20            20,620,800           20,833,333    10,626
=========  =======  ============  ===================  ============  ==============

The row start fill counts from the ``clk`` edge that takes a row's
command to the first search read address of macroblock 0. The row's
first reference beat is taken at the next edge at the earliest, since
``ref_ready`` rises at the take (section 4.6). The fill depends on the
row length and not on the frame-start bit. ``make row-fill`` measures it
in the bench at 519 cycles for rows of three or more macroblocks and at
482 cycles for rows of one or two, whose fill reads back no statistics
for stripe 2 (run 133). The frame budget takes 519, since every row of a
4Kp60 frame holds 240 macroblocks, and the README gives the busiest
engine's frame time from the measured figures and from the limits.

4.5 Port timing constants
-------------------------

The testbench measures the search latency at the ports. When the engine
waits only for the last beat of a current block, the intervals below are
fixed. The search latency is the measured interval from the handshake
edge of that beat to the edge raising ``res_valid`` for the first result
beat of reference 0, less ``A``, ``B`` and the 2,047 read cycles between
the first and the last read address of reference 0.

===========================================================  ==========
Interval                                                     Cycles
===========================================================  ==========
Last current beat, from the edge that writes it from the     ``A`` = 72
pin register into the current buffer path, to the first
search read address (edge writing it)
Best update of reference 0 (edge) to result beat 0 valid     ``B`` = 2
(edge raising ``res_valid``), with an empty queue
===========================================================  ==========

The handshake edge writes the beat into the pin register, and the next
edge writes it into the current buffer path, which the handshake edge
did before the pin register was added. ``A`` counts from that second
edge as before, so the pin register's edge now counts in the measured
search latency. The testbench computes it as the measured interval less 72,
2,047 and 2, which gives 11 cycles (1 for the pin register and 10 from
the read address to the best update).

4.6 Port registers
------------------

Every input of the streaming interfaces enters a register placed at its
pins, and every output, the ready outputs included, comes from a
register placed at its pins. A ready or valid output is its register
ANDed with port copies of the reset synchronizers, so it still falls as
soon as a reset is asserted. The copies stand on the west, north and
east sides and drive only these gates, because the main synchronizers
drive the wide reset trees. Like the main pair they are off the scan
chains. The registers to place at the pins are listed below.

=================================  ===========================  =========================================
Interface                          Instance                     Registers
=================================  ===========================  =========================================
``ref_*``                          ``u_ref_port``               ``pin_data[127:0]``, ``pin_valid``,
                                                                ``pin_ready``
``cur_*``                          ``u_cur_port``               ``pin_data[127:0]``, ``pin_valid``,
                                                                ``pin_ready``
``nbr_in_*``                       ``u_crossing_west``          ``entry_data[63:0]``, ``entry_valid``,
                                                                ``ready``
``res_*``                          ``u_result_queue``           ``head_beat[58:0]`` (``res_data[63:5]``,
                                                                bits 4:0 tied to 0), ``head_valid``
``res_ready`` loads                ``u_result_queue``           ``next_pick``, ``next_valid[1:0]``,
                                                                ``popped``
``nbr_out_*``                      ``u_crossing_east``          ``main_data[63:0]``, ``main_valid``
``nbr_out_ready`` loads            ``u_crossing_east``          ``skid_valid``, ``ready``
``ref_ready``, ``nbr_in_ready``    ``u_west_reset_sync``,       ``first_stage``, ``second_stage``
                                   ``u_west_axi_reset_sync``
``cur_ready``                      ``u_north_reset_sync``,      ``first_stage``, ``second_stage``
                                   ``u_north_axi_reset_sync``
``res_valid``, ``nbr_out_valid``   ``u_east_reset_sync``        ``first_stage``, ``second_stage``
=================================  ===========================  =========================================

The stream ports take the data in every cycle, and search control sets
``ref_ready`` and ``cur_ready`` one edge ahead, counting the beat in the
pin register and the beat that the port may take at that edge. The
west crossing slice keeps a beat that cannot move on in a hold register
behind its entry register, and its ready is high exactly when the hold
register is empty.

``res_ready`` cannot be registered, because a result beat leaves in the
cycle in which it is high. It stays a live input and reaches the head
register's load enable through one gate (the head is free when it is
empty or ``res_ready`` is high). The head's next beat is chosen ahead of
time from two next registers, which the five-entry store refills one
edge after the head empties one, so the queue still holds eight beats.
``nbr_out_ready`` likewise reaches the east slice's output register
through one gate, and that register's next beat is chosen by the skid
register's flag. ``res_ready`` reaches 64 register endpoints and
``nbr_out_ready`` 67. The AXI ports keep their form, since their inputs
had 284 ps of placed slack at 800 ps and their outputs are registers
ANDed with the AXI reset.

The cycles that the port registers add are listed below.

=============  ======================================  =======  ===========================================
Interface      Path                                    Added    Effect
=============  ======================================  =======  ===========================================
``cur_*``      pin register ahead of the bank          1        search latency 10 to 11 (limit 13)
``cur_*``      ready from a register                   1        block load starts one edge later after a
                                                                swap, hidden by the search (``mb_cycles``
                                                                stays 4,182)
``ref_*``      pin register and ready register         1        stripes load at least one macroblock
                                                                ahead, so none
``res_*``      head loaded from a next register        0        none
``res_*``      pop into the reserve count              1        reserve count one edge late, felt only
                                                                while the sink holds the queue full
``nbr_in_*``   pin register replaces the first slice   0        crossing latency stays 3
``nbr_out_*``  output register's next beat from        0        crossing latency stays 3
               registers
=============  ======================================  =======  ===========================================

5 Clocks, resets and modes
==========================

5.1 Clocks
----------

``clk`` enters at the south centre and clocks the core. ``axi_clk`` is
``clk`` through a clock gate whose enable is the input ``axi_phase``,
which the clock controller drives high in every second cycle. It is
therefore a divide-by-2 clock, synchronous to ``clk`` (SDC edges 1, 2,
5), and ``axi_phase`` is its phase at the boundary. ``test_mode`` holds
the gate open. Paths between the two clocks are timed as synchronous
paths, so no crossing needs a synchronizer. The clocks of the grade are
listed below.

=========  ==============  =========  =============  ===========
Clock      Frequency       Period     Source         Modes
=========  ==============  =========  =============  ===========
clk        1.25 GHz        800 ps     port ``clk``   func
clk        100 MHz         10 ns      port ``clk``   shift
axi_clk    625 MHz         1,600 ps   clock gate     func
=========  ==============  =========  =============  ===========

The tree is grown by the tree builder from the ``clk`` pin at the south
centre. Before it is built, the registers on port paths are moved to a
net under a root buffer of their own, so that they form one branch that
is balanced within itself. A port register is a flop in the fan-out of
an input or the fan-in of an output that has a delay in the functional
mode, ``scan_in`` and ``scan_out`` included. The registers behind the array, estimator and AXI clock
gates stay behind their gate. Each SRAM clock pin is driven by a copy
of the buffer one level above the leaf nearest to it, so that the SRAM
is clocked ahead of the flops that write it and its inputs need fewer
hold buffers (runs/011-hold-buffers.rst). Where the SRAM pin, its wire
included, would then be reached more than 50 ps before the latest leaf,
the copy is of the leaf itself, so that the SRAMs keep within the skew
limit. Each copy stands beside the buffer that it copies
(runs/060-integration.rst). In the layout of release 1.1 every one of
the 16 SRAMs is driven from the level above.
A trunk over the cost array with branches to the three macro groups was
built by hand and gave either more skew or more insertion delay than
this tree (runs/012-clock-trunk.rst).

Every flop and SRAM clock pin must be reached within 350 ps (420 ps for
``axi_clk``), with at most 80 ps of skew per clock, at every corner. The
flow's clock check holds the skew to 70 ps at SS, TT and FF, which
keeps 10 ps of the limit in hand for rebuilds. The registers on port
paths must lie within 40 ps (5% of the period) of their own mean arrival
at every corner. The arrival at a pin is taken midway between its early
and late arrival. The per-pin report of ``make check-clock`` (extracted
wires, every flop and SRAM clock pin) is handed off with the views
(``clock/`` in the hand-off folder). The finished layout of release 1.1
gave the figures below (runs/103-handoff-11.rst, layout of commit
5f5ecdf).

=========  ======  =================  ========  ==============
Clock      Corner  Insertion          Skew      Port registers
=========  ======  =================  ========  ==============
clk        SS      221.8 to 271.0 ps  49.2 ps   12.5 ps
clk        TT      167.3 to 202.8 ps  35.5 ps   11.5 ps
clk        FF      135.3 to 169.8 ps  34.6 ps   10.7 ps
axi_clk    SS      249.6 to 253.2 ps  3.6 ps    2.3 ps
axi_clk    TT      184.1 to 186.8 ps  2.6 ps    1.7 ps
axi_clk    FF      147.0 to 149.1 ps  2.1 ps    1.3 ps
=========  ======  =================  ========  ==============

5.1.1 Hold repair
~~~~~~~~~~~~~~~~~

Hold is repaired three times, each time on the wires of its own stage:
after the clock tree on placement estimates, after global routing on
the global routes, and after detailed routing on extracted wires. Every
repair times the functional and the shift mode at FF, with the SDCs read
again on the stage's wires so that the port budgets count from the mean
clock arrival of those wires. A repair pads only the endpoints whose
slack is under its margin, which is slack kept on top of the 10 ps hold
uncertainty of the SDCs. The margins are listed below.

============  ==================  ======  ==========================================
Stage         Wires               Margin  Covers
============  ==================  ======  ==========================================
Clock tree    Placement estimate  0 ps    Misses only, mostly SRAM and port inputs
Global route  Global routes       9 ps    Routed margin and the usual change to the
                                          extracted wires
Routed        Extraction          8 ps    The difference from sign-off at FF
============  ==================  ======  ==========================================

The routed margin must cover, endpoint by endpoint, how far sign-off's
hold slack at FF falls below the flow's own on the same layout. This
difference was measured on every endpoint under 30 ps on three layouts
(``scripts/hold_compare.tcl``), with the figures below (runs/080-hold-margins.rst
and runs/081-hold-repair.rst).

==========================  ==========  =======  ===========  ========
Layout                      Endpoints   Median   99.9th pct.  Largest
==========================  ==========  =======  ===========  ========
Release 1.0                 9,942       0.48 ps  3.10 ps      4.35 ps
Flow before commit 9dd7a27  10,278      0.51 ps  6.20 ps      6.88 ps
Run 081                     11,594      0.50 ps  3.76 ps      4.57 ps
==========================  ==========  =======  ===========  ========

The largest differences lie on paths from input ports. Their budgets
count from the register nearest the mean clock arrival, which sign-off
picks at each corner alone and a flow session picks once for both
corners. The routed margin is the largest difference seen, 6.9 ps, with
a reserve of 1.1 ps.

From the global routes to the extracted wires, hold fell by 0.84 ps or
less at nine endpoints in ten and by up to 5.1 ps at one in a thousand
(release layout). The global route margin is therefore the routed margin
plus 1 ps, and the routed repair mends the few endpoints that fall
further, on extracted wires. The clock stage repairs only what misses on
its estimates, since the global route repair pads every endpoint again
on better wires.

The delay cells HB1xp67 to HB4xp67 may be used by the hold repairs and by
no other step. Each gives 0.9 to 2.4 times the delay of a BUFx2 at FF in a
cell of 0.8 to 1.4 times its area, drives one short net, and has two pins
like a buffer, and sign-off's electrical check passes with them. The
finished layout gives the counts below (``make
hold-buffers``, runs/081-hold-repair.rst).

=============  ===========  ===========
Stage          Release 1.0  Run 081
=============  ===========  ===========
Clock tree     3,944        1,116
Global route   1,803        1,019
Routed         1,716        118
All            7,463        2,253
=============  ===========  ===========

The 2,253 cells are 2.7% of the 82,815 standard cells. Sign-off gives
+6.0 ps of hold at FF in both modes and +27.6 ps of setup at SS on this
layout.

5.2 Resets
----------

``rst_n`` resets the core domain and ``s_axi_aresetn`` the AXI domain.
Each is asserted asynchronously and released through a ``reset_sync`` on
its own clock, two edges after the input rises. Every other register
resets synchronously, because no ASAP7 scan flop has an asynchronous
reset. Every ready and valid output is gated by port copies of the reset
synchronizers (section 4.6), so it falls as soon as a reset input falls
and no port accepts a transfer while the logic behind it is in reset.

Each domain takes the other's reset through a two-stage synchronizer on
its own clock (``reset_crossing``), so that every register that samples
it sees it change at the same edge. The register side sees the core
reset from the second ``axi_clk`` edge after ``rst_n`` falls to the
second ``axi_clk`` edge after the core's release, and search control
sees the AXI reset from the second ``clk`` edge after ``s_axi_aresetn``
falls to the second ``clk`` edge after the AXI domain's release. Where
the assertion meets the setup window of an edge, the first stage may take
it one edge later. ``STATUS`` bit 2 shows the core reset as the register
side sees it.

A core reset alone:

- ends the running row, discards every partly loaded stripe and current
  block and the beat counts, and empties the engine, the result queue and
  the crossing slices (up to 8 result beats and 6 crossing beats are lost);
- drops ``ref_ready``, ``cur_ready``, ``nbr_in_ready``, ``res_valid`` and
  ``nbr_out_valid``;
- clears ``MB_COUNT``, the sequence bit, the command buffer and both
  result stall flags, and sets the running gain and
  offset of both references to 64 and 0 and both predictors to (0, 0);
- leaves the register file, the statistics memories and ``axi_clk``
  running. While the register side sees the core reset, a read of the
  statistics or a write of ``ROW_CMD`` is answered with SLVERR. A
  ``ROW_CMD`` accepted at the first or second ``axi_clk`` edge after
  ``rst_n`` falls, or at the third where the first stage takes the fall
  one edge late, is dropped with the command buffer, and a statistics
  read taken there is answered with SLVERR, when the register side sees
  the reset. The drop needs ``rst_n`` low for at least four ``clk``
  cycles, so that search control resumes only with such a command in the
  buffer and arms after the buffer is cleared. After a shorter pulse the
  command may start its row.

After the release, ``nbr_in_ready`` rises at the third ``clk`` edge after
``rst_n`` rises, so an ``nbr_in`` beat is first taken at the fourth.
``ref_ready`` and ``cur_ready`` stay low until the next row command.

An AXI reset alone:

- returns the registers to their defaults, clears the command buffer and
  holds the AXI ready outputs low. ``MB_COUNT`` keeps its value, since
  only a core reset clears it;
- ends the row at the next macroblock boundary. A macroblock whose search
  has started finishes on its shadowed parameters and sends its four
  result beats. Partly loaded stripes and current blocks are discarded,
  and ``ref_ready`` and ``cur_ready`` stay low until the next row command;
- leaves the crossing bus, the result queue and the core clock running,
  and the result stall flags as they are.

The AXI domain clears the command buffer at the first ``axi_clk`` edge
after ``s_axi_aresetn`` falls, and search control refuses a take from the
edge after it sees the AXI reset. A buffered command whose take falls at
a ``clk`` edge up to that first ``axi_clk`` edge therefore starts its row,
with its seeds where it starts a frame, and the AXI reset then ends that
row at once. After the AXI domain's release a row command waits in the
buffer until search control no longer sees the AXI reset.

When either reset ends a row, the fetch unit and the current block
source must withdraw any beat that they offer, although a source
otherwise keeps a beat on offer until it is taken (interface, section
2), and start the next row at beat 0 of the row start fill. The block
cannot tell a stale beat from a new one, so firmware has both sources
flushed before it writes the next ``ROW_CMD``. Each statistics entry of
a row that a reset ends holds its old or its new word.

5.3 Parameter shadows
---------------------

``LAMBDA`` is copied to its core-side shadow at the start of every
macroblock's search, so a write during a search acts from the next
macroblock on. The seeds are copied when a frame-start row begins. An
AXI reset therefore never changes the parameters of a running macroblock.

5.4 Modes
---------

The functional mode (``func``) runs both clocks with ``scan_en`` and
``test_mode`` low. The scan shift mode (``shift``) runs ``clk`` at 100
MHz with ``scan_en`` and ``test_mode`` high. Full scan uses 16 chains
stitched by location after global placement, from ``scan_in[k]`` to
``scan_out[k]``. The reset synchronizers stay off the chains. In the RTL
``scan_out`` is tied low and the chains are added in the layout.

Clock gates (``clock_gate``, an ICGx1 with its test enable on
``test_mode``) stop the cost array and cost selection outside searches
and the estimator between refinements. The window macros idle through
their chip enables, not a clock gate, so that their clock pins hang on the
register tree.

6 Floorplan
===========

6.1 Outline and pins
--------------------

The outline is that of release 1.2 and is fixed, so that the top places
either grade in the same slot with the same pins and supply straps. It
was sized at the RTL freeze (commit 25cd675) as a
rectangle of about 1.6 to 1, long side west to east, at 48% starting
utilization (cells and macros over the core). The macros take 8,851 um2
(12 x 361.2, 2 x 1,556.1, 2 x 702.2), and the synthesized netlist of
that RTL held 11,092 um2 of standard cells, so the core needed
41,547 um2. At 1.6 to 1 this is 257.8 x 161.1 um, which the floorplan
rounded to whole rows and sites (runs/006-placed-timing.rst). The
outline is given below.

==========  =====================  ===========
Item        Size                   Area
==========  =====================  ===========
Die         261.684 x 165.780 um   43,382 um2
Core        257.364 x 161.460 um   41,554 um2
Margin      2.16 um on each side
==========  =====================  ===========

The starting utilization is reported by the floorplan stage, not set.
The 79,656-cell synthesized netlist of the first trial gives 48.5%,
the 79,062-cell netlist of release 2.0 gives 48.7% (run 120), and the
79,498-cell netlist of release 2.2 gives 49.0% (run 134).

Every signal pin and every M9 strap is taken from the table
``flow/outline_1.2.txt``, which ``scripts/outline_table.py`` wrote from
the DEF of release 1.2 (sha256 0f470f91d50a). It holds the die, 604 pins
with their layer and shape, and 95 straps. ``make check-outline``
compares the die, pins and straps of a layout with the table. ``make
signoff`` runs it on the finished layout and ``make ci`` on the placed
one. A copy of the placed DEF with ``ref_data[0]`` moved by 0.27 um
fails it with ``missing pin ref_data[0] ...`` and ``extra pin
ref_data[0] ...``.

6.2 Regions
-----------

The regions of the core are listed below.

==============  =============================  ====================================================
Region          Place                          Contents
==============  =============================  ====================================================
Window bank     west edge, full height         six slot pairs stacked north to south, each two
                                               macros facing a shared logic column about 12 um wide
Current bank    north edge over the array      two macros facing a channel about 28 um wide, with
                                               the compensation multipliers in a strip below
Statistics      south-east corner              two macros facing a 10 um channel
Cost array      centre                         columns stacked north to south, lanes west to east
Cost selection  east of the array              column outputs at their own heights
Control         south centre                   search control, registers, clock gate, reset
                                               synchronizers, scan ports
Crossing        west column, centre, east      one slice each
==============  =============================  ====================================================

Macro pins sit on one long edge on M4, so every macro faces a channel.
Signals route on M2 to M7 (M1 holds only cell pins and rails) and over
the macros on M5 to M7. The clock enters at the south centre, and its
tree and limits are given in section 5.1. SLVT cells are at most 32% of
the cells. The buses wider than 64 bits have their stations, layers and
repeater places in the bus plan document.

6.3 Supply grid
---------------

The grid is that of release 1.2, because its M9 straps are the supply
pins of the block, which the top lines up with. The supply layers of the
grid are listed below.

=====  ========  ======================================================
Layer  Width     Shapes
=====  ========  ======================================================
M1     0.018 um  rails on every row edge, VDD and VSS in turn
M2     0.018 um  rails over the M1 rails
M8     1.2 um    one strap under every M9 strap, on its net
M9     1.2 um    VDD and VSS straps 2.7 um apart at a 5.4 um pitch,
                 placed so that every channel holds both nets, and one
                 more VDD strap on the west core edge (2.16 to 3.36 um)
=====  ========  ======================================================

Every rail and every SRAM supply stripe (M4) is joined by a via stack to
each M9 strap of its net that crosses it. A stack has one cut on each of
V2 to V5 and four on each of V6 to V8. No layer from M3 to M7 carries
supply. Every stack has an M8 pad, and the pads of the other net lie
0.27 um from any rail, so an M8 strap along a rail would come closer to
them than the 1 um that the kit's deck asks beside an M8 edge of 1 um or
more (M8.S.8). M8 therefore lies only under the M9 straps, where it
merges the stack pads of its own net and stands 1.5 um from the other
net. The pads alone are 40 nm wide and would break the M8 width rules.

6.4 Static drop and power
-------------------------

The static drop limit is 3% of the supply per rail at the slow corner
(0.63 V, 100 C), that is 18.9 mV, from the M9 pins of the block to the
pins of its cells. What the block leaves of it is the share of the grid
above it. The resistances below are the kit's sheet and cut values,
which sign-off uses.

=======================  ==============  =====================================
Element                  Resistance      Made of
=======================  ==============  =====================================
Rail, M1                 70.4 ohm/um     1.268 ohm per square, 0.018 um wide
Rail, M2                 46.2 ohm/um     0.832 ohm per square, 0.018 um wide
Rail, M1 and M2 (r)      27.9 ohm/um     both in parallel
Rail stack, M2 to M9     63.7 ohm        17.2 (V2, V3), 11.8 (V4, V5), 8.2/4
                                         (V6, V7) and 6.3/4 (V8)
SRAM stack, M4 to M9     29.3 ohm        V4 to V8 as above
Strap, M9                0.334 ohm/um    0.401 ohm per square, 1.2 um wide
Strap, M8 and M9         0.167 ohm/um    both in parallel
=======================  ==============  =====================================

A rail that draws a current ``J`` per um and is fed by stacks ``L``
apart drops at most ``J L (R + r L / 8)`` halfway between them, where
``R`` is the stack resistance. A rail end that reaches ``a`` past its
last stack drops at most ``J (a + L / 2) R + J r a^2 / 2``. The single
cuts of V2 to V5 make up 58 ohm of the stack, so the stack sets most of
the drop. With the workload at SS, 99.9% of the 5.4 um rail windows draw
under 9.1 uA/um and the hottest draws 26.1 uA/um, at the east end of the
rows between the macros of window slot 3, where the SRAM clock buffers
stand. The first 5 um of the rows at the west core edge, which hold the
port buffers, draw up to 15.9 uA/um (runs/071-m9-grid.rst). These give
the cases below.

======================================  ========  =======  =======  ==============
Case                                    J, uA/um  L, um    a, um    Drop at SS
======================================  ========  =======  =======  ==============
Between straps, 99.9% of windows        9.1       5.4      0        4.1 mV (0.65%)
Between straps, hottest window          26.1      5.4      0        11.6 mV (1.85%)
Rail end beside a macro, hottest        26.1      5.4      4.1      17.4 mV (2.77%)
Same at a 2.7 um pitch                  26.1      2.7      1.4      5.3 mV (0.84%)
West VDD rail ends, no edge strap       15.9      5.4      7.35     22.2 mV (3.52%)
West VDD rail ends, edge strap          15.9      6.75     0.6      9.4 mV (1.49%)
West VSS rail ends                      15.9      5.4      4.65     12.2 mV (1.94%)
======================================  ========  =======  =======  ==============

The model charges a whole window's current to the rail end, so it bounds
the drop from above. At a 5.4 um pitch every case stays within the 3%
except the VDD rail ends at the west core edge, which run 7.35 um from
their first stack because the strap phase that the window channels set
leaves the first 4.05 um of the core west of the first VSS strap. One
more VDD strap therefore lies on the core edge. The layout tool's grid
generator drops a strap within about 2 um of another, so the VSS rail
ends there keep their 4.65 um. A 2.7 um pitch would lower the worst case
by two thirds, but it doubles the stacks, whose pads block the vertical
tracks of M3 to M7 (24,000 more stacks took 15% of M6 in
runs/030-m8-power-grid.rst), and it leaves room for straps of only
0.35 um beside the 1 um of M9.S.8. The strap width holds the four cut
columns of V6 to V8 and leaves 1.5 um between straps, beyond the 1 um
that M8.S.8 and M9.S.8 ask. Every SRAM stripe is fed by each strap that
crosses it.

Sign-off measured the drops below with the workload's 120.2 mW at SS on
the layout of release 1.1 (runs/101-signoff.rst, commit 7617596). What
remains of the 3% is the top's share, which the integration notes
(section 8) restate.

=====  ===================  ==============================  ===============
Rail   Block, at SS         Worst point                     Top's share
=====  ===================  ==============================  ===============
VDD    2.19% (13.8 mV)      rail end beside window slot 3   0.81% (5.1 mV)
VSS    1.02% (6.43 mV)      west core edge                  1.98% (12.5 mV)
=====  ===================  ==============================  ===============

The first layout of this grid gave 2.25% and 1.01% (runs/071-m9-grid.rst),
and release 1.0, whose M8 straps fed every rail each 2.7 um, gave 1.24%
and 1.01% at SS (runs/070-baseline.rst).

Power and drop are judged at SS (0.63 V, 100 C). There the workload
draws 124.4 mW on release 1.0, 45.4 mW of it in the standard cells and
79.0 mW in the SRAMs (runs/070-baseline.rst, runs/090-power-split.rst).
The power recovery after routing gives cells with setup slack to spare
the next higher threshold flavour. A swapped cell goes back where a path
through it falls under the setup floor of 20 ps, or under the routed
worst slack where that is lower. Paths to the outputs are judged without
reconvergence credit, as the standalone constraints of the hand-off time
them. With the recovery and the smaller count of
hold buffers, release 1.1 draws 120.2 mW at SS, 41.2 mW of it in the
standard cells, 9.3% less than release 1.0 (runs/101-signoff.rst).

The drop analysis counts each SRAM at the power below, which is the
figure of the requirements at 1.125 GHz scaled by the access rate of the
grade (10/9).

===================  ======  ===========
Macro                Count   Power
===================  ======  ===========
fakeram7_128x64      12      1.6667 mW
fakeram7_64x256      2       3.3333 mW
fakeram_256x64       2       2.2222 mW
===================  ======  ===========

The faster grade draws more through the same feed. Where the drop needs it, power is held back
(fewer SLVT cells, the power recovery) rather than the grid made denser.
Release 2.2 gives 0.99% (6.22 mV) on ``VDD`` and 1.28% (8.06 mV) on
``VSS`` at SS (run 134), and the integration notes restate the share
that this leaves the top.

6.5 Spare cells
---------------

A later metal-only ECO needs spare gates in the layout. Such a change
leaves every cell in place and connects the pins of spare cells to the
nets of the change on the metal and via layers alone. The spares stand
in islands on a square grid over the core, whose pitch follows from the
longest wire that a metal-only change may add at 800 ps. The derivation
is given below.

========================================================  ===============
Step                                                      Value
========================================================  ===============
Delay that a metal-only change may add (10% of 800 ps)    80 ps
Spare gate with a light load                              20 to 25 ps
Left for wire                                             about 55 ps
Wire on M4 and M5                                         about 1.1 ps/um
Longest wire that may be added                            50 um
Wire to the island and back at pitch ``P``                at most 2P
Largest pitch                                             25 um
Pitch used                                                24.3 um
========================================================  ===============

An x1 NAND2 (LVT) at SS adds 5.1 ps per fF of load. Its Liberty table at
20 ps input slew gives 71.8 ps at 11.52 fF and 130.3 ps at 23.04 fF. M4
and M5 wire holds 0.17 to 0.19 fF/um with 19 to 20 ohm/um, whose
distributed delay adds about 4.5 ps at 50 um, so a wire costs about
1.1 ps/um. A change runs one wire to the island and one back, each at
most the Manhattan distance to the nearest grid point. On a square grid
of pitch ``P`` that distance is at most ``P``, so ``2P`` must stay within
50 um. The pitch of 24.3 um is 90 rows of 0.27 um and 450 sites of
0.054 um.

A grid point is skipped where its island would meet a macro with 2 um
around it, the window logic column or the current channel (bus station
regions whose stations fill them), the multiplier strip under the
current bank, or the statistics channel. The array and cost selection
regions cover the whole array and keep their islands, because their
stations spread through the region among other cells.

Each island fills part of one row, centred on its grid point, and steps
east past a tap in its way. It holds the cells below, all LVT.

==========  =====
Cell        Count
==========  =====
INVx1       3
INVx2       1
BUFx2       2
NAND2x1     3
NOR2x1      3
AOI21x1     2
OAI21x1     2
AO22x1      2
DFFHQNx1    1
TIELOx1     1
All         20
==========  =====

Every input is tied low through the island's TIELO cell, and every
output is open. The flop's clock pin is on ``clk``, which the tree
builder puts on the nearest leaf, so the spare flops count in insertion
delay and skew. Its data input is tied, and it is off the scan chains.
The stage ``5_spares`` (``flow/spares.tcl``) places the islands and fixes
them (FIRM) before global placement. The gates are ``dont_touch`` and the
flop is left out of the power recovery, so no repair touches them. The
layout holds 36 islands of 720 cells, about 0.9% of the synthesized
cells. They are listed below by grid row and column, each with its grid
point.

==============  =========  =========  ======
Island              x, um      y, um   Cells
==============  =========  =========  ======
spare_r0_c2         70.09      22.14      20
spare_r0_c3         94.39      22.14      20
spare_r0_c4        118.69      22.14      20
spare_r0_c5        142.99      22.14      20
spare_r0_c6        167.29      22.14      20
spare_r0_c7        191.59      22.14      20
spare_r1_c2         70.09      46.44      20
spare_r1_c3         94.39      46.44      20
spare_r1_c4        118.69      46.44      20
spare_r1_c5        142.99      46.44      20
spare_r1_c6        167.29      46.44      20
spare_r1_c7        191.59      46.44      20
spare_r1_c8        215.89      46.44      20
spare_r1_c9        240.19      46.44      20
spare_r2_c2         70.09      70.74      20
spare_r2_c3         94.39      70.74      20
spare_r2_c4        118.69      70.74      20
spare_r2_c5        142.99      70.74      20
spare_r2_c6        167.29      70.74      20
spare_r2_c7        191.59      70.74      20
spare_r2_c8        215.89      70.74      20
spare_r2_c9        240.19      70.74      20
spare_r3_c2         70.09      95.04      20
spare_r3_c3         94.39      95.04      20
spare_r3_c4        118.69      95.04      20
spare_r3_c5        142.99      95.04      20
spare_r3_c6        167.29      95.04      20
spare_r3_c7        191.59      95.04      20
spare_r3_c8        215.89      95.04      20
spare_r3_c9        240.19      95.04      20
spare_r4_c2         70.09     119.34      20
spare_r4_c8        215.89     119.34      20
spare_r4_c9        240.19     119.34      20
spare_r5_c2         70.09     143.64      20
spare_r5_c8        215.89     143.64      20
spare_r5_c9        240.19     143.64      20
==============  =========  =========  ======

6.6 Releases 2.1 and 2.2
------------------------

The sources of release 2.0 stay as they are, and each later change of
function is a pair of patches in ``eco/``, which ``make`` applies in
order to a copy in ``build/sources`` (``eco/README.rst``). Release 2.2 is
a new layout of that copy with the same floorplan, pins, supply grid and
spare islands, made by the flow of ``make final``. It needs no spare
cell, so all 720 stay free.

Release 2.1 added the result stall flags of ``STATUS`` bits 3 and 4 and
the revision 0x02 of ``ID`` (interface, section 4.3) to release 2.0 as
a metal-only change, which the rest of this section describes. Every
cell kept its place, size and threshold, and the function reached the
spares of section 6.5 through their pins alone. The RTL change is
``eco/eco1_stall_flags_rtl.patch``, and the layout change is the edit
list ``flow/eco1_edits.tcl`` on the database of release 2.0, which
``make eco`` builds at commit 4cab03f.

In the RTL, bit 3 is the start condition of search control with the
result queue's reservation term inverted. The layout builds it from
start nets that were matched by function against the release 2.0
netlist, as given below. Each edit takes the free spare of its type
nearest the cells it joins.

=====================  ==========================================  ==============
Start net              Function                                    Island
=====================  ==========================================  ==============
``_013457_``           row active and not aborting                 spare_r2_c8
``_024303_``           ``next_row[5]`` of the current buffer       spare_r2_c8
``_013456_``           no compensation stage valid                 spare_r2_c8
``_010493_``           ``committed[3]`` low (QN)                   spare_r2_c8
``_013126_``           ``committed[2:0]`` at most 4                spare_r2_c8
``_013453_``           fewer stripes ready than needed             spare_r2_c8
``_013138_``           row command taken                           r2_c8, r1_c8
``_013041_``           frame-start bit of the command              r2_c8, r1_c8
``_013190_``           plain read accepted, equal region bits      spare_r0_c7
``_013207_``           read word 2 (``STATUS``)                    spare_r0_c7
``_013204_``           read word 0 (``ID``)                        spare_r0_c7
=====================  ==========================================  ==============

The product of the take and the frame-start bit exists in the start
netlist, but it is driven by an INVx1, and two taps on it took its path
to the estimator's gain registers below zero at sign-off. Each flag
therefore forms it again from the two nets. The core reset, the AXI
reset, ``scan_en`` and ``s_axi_araddr[12]`` are tapped on the leaf of
their buffer trees nearest the island.

Each flag flop is the island's DFFHQNx1. Its D input comes from a spare
AO22 whose legs are ``scan_en`` with the previous chain flop's output
and the inverse of ``scan_en`` (a spare inverter) with the flag's next
value, so full scan holds. Each joins the nearest link of a chain of
686 flops, behind a spare buffer on its output, which makes that chain
687 long. The ECO writes its own chain file. Bit 3 is flop
``spare_r2_c8_dffhqn_18`` on chain 13, and bit 4 is
``spare_r1_c8_dffhqn_18`` on chain 11.

The read data of ``STATUS`` bits 3 and 4 is zero in release 2.0, so an
AO22 ahead of each of the two read data flops adds the flag when
``STATUS`` is read. For ``ID``, an OAI21 and an inverter clear bit 0,
and an inverter and an OAI21 set bit 1, when ``ID`` is read. The read
data register clears during an AXI reset whatever the address, so each
new read term is blocked while the AXI domain is in reset.

Only the nets of the change are routed, on M2 to M5 with vias up to
V4, in a session in which every other wire is held as fixed shapes. A
start net that only gains a load keeps its wires, and a branch is
routed from its driver to each new pin, so its wires on M6 and above
stay as drawn. The change takes 34 spares of three islands and routes
59 nets. It is timed on sign-off's extraction and timer before the
layout is finished.

7 Verification figures
======================

The testbench prints the figures below, which the sign-off limits bound.
The RTL of release 2.2 gives the figures in the last column.

=============================  =======================================================  =======  ===========
Figure                         Measured as                                              Limit    Release 2.2
=============================  =======================================================  =======  ===========
``mb_cycles``                  cycles between the first result beats of consecutive     4,296    4,182
                               macroblocks in a sustained row, sources and sink
                               always ready
``search_latency_cycles``      section 4.5                                              13       11
``crossing_latency_cycles``    edges from an ``nbr_in`` handshake to the ``nbr_out``    3        3
                               handshake of that beat, sink ready
=============================  =======================================================  =======  ===========

7.1 Range edge case
-------------------

After the ``vectors`` case, the run ``test=vectors`` asserts a core reset
and continues with the case ``range_edges``. Its two frame-start rows
place the best vector of each kind at chosen offsets of the search range.
Every current block is pasted into each reference twice, once unchanged
and once compensated with the gain and offset that the estimator gives its
macroblock. The plain and the compensated winner of a reference therefore
lie in different places, and the picture is rebuilt until the running gain
and offset repeat.

Over the two references and both kinds, the winners cover the four edges
with the other offset inside the range, the four corners, the offsets one
step inside each edge (``dx`` of -31 and +30, ``dy`` of -15 and +14), and
``dx`` = -1, ``dy`` = -1 and (0, 0), which a decode of the edges from their
low bits would flag. Reference 1 takes the places of reference 0 with the
kinds swapped. The table below gives the winners of reference 0.

=====  ===========  ===========================  ===========================
Row    Macroblock   Plain winner                 Compensated winner
=====  ===========  ===========================  ===========================
0      0, 1         (-32, 15) and (-32, -16)     (-32, -16) and (-32, 15)
0      2, 3         (-31, -12) and (-32, 9)      (-32, 9) and (-31, -12)
0      4, 5         (-28, 15) and (-28, -1)      (-28, -1) and (-28, 15)
0      6, 7         (-28, 14) and (-28, -15)     (-28, -15) and (-28, 14)
0      8, 9         (-1, -12) and (2, -16)       (-28, -16) and (-1, 9)
0      10, 11       (31, -16) and (0, 0)         (0, 0) and (30, 9)
0      12, 13       (30, -12) and (31, 15)       (31, 15) and (31, -12)
0      14           (31, 9)                      (31, -16)
1      0, 1         (-32, 7) and (10, 15)        (-2, -16) and (31, -6)
1      2, 3         (31, -3) and (-28, -16)      (-32, 10) and (28, 15)
=====  ===========  ===========================  ===========================

In row 1 the two kinds lie on different edges in every macroblock.
``model/make_cases.py`` stops when a place above lacks a winner of some
kind and reference, when two pasted blocks of a row overlap, or when a
winner of the model differs from its place at 16 or 8 columns. The
testbench compares bits 20 and 19 of every plain beat on their own and
prints the number of flagged beats at the end of each run.
``make columns8`` runs the ``vectors`` run, range edge case included,
with the block built at 8 columns, so that the flags are also compared
at the ports for that column count. The other runs are not run at 8
columns, since their search latency and run length limits are those of
16 columns.

8 Size
======

The requirements estimate about 50,000 cells, and the sign-off limits
set a ceiling of 100,000, twice that estimate, because synthesis settings
alone move the count by half. The planned size is the size as built,
which the table below gives at 16 columns. The finished layout adds the
clock tree, the hold cells and the buffers of placement and routing to
the synthesized netlist. Its count is that of the standard cells in its
netlist, the 16 SRAMs excluded (``make check-vt``).

==========================================  ===========  ===========================
Netlist                                     Cells        Run
==========================================  ===========  ===========================
First synthesis, full adder cell allowed    56,685       runs/000-first-synthesis.rst
Frozen RTL, full adder cell barred          75,295       runs/006-placed-timing.rst
Finished layout, release 1.1                82,337       runs/103-handoff-11.rst
RTL of release 1.2                          75,510       runs/111-eco1-layout.rst
Finished layout, release 1.2                82,353       runs/111-eco1-layout.rst
RTL of release 2.0, first trial             79,656       runs/116-trial.rst
==========================================  ===========  ===========================

Synthesis bars the kit's full adder cell (FAx1). Its inverted sum output
drove long adder chains with a slew of over 400 ps once placed, and the
first placed path through such a chain missed the clock by 1.7 ns
(runs/006-placed-timing.rst). The gates that replace it cost 18,600
cells, about a third more, at the same macros and column count. The
column count stays at 16, the value that the first synthesis fixed.

9 ECO flow
==========

A functional change to a finished layout is made as an ECO, which keeps
the floorplan, placement, clock tree and supply grid as drawn. A change
is an RTL patch and a bench patch (model, testbench, cases and design
file). The bench patch is written from this specification by an author
other than the RTL patch's, so that one misreading cannot pass in both.
The ECO is built with

::

    make eco ECO_NAME=... ECO_PATCHES=... ECO_START_DB=...

which starts by default from the finished database of the mainline
(``make final``). The steps are listed below.

===========  ==================================================================
Step         Work
===========  ==================================================================
Sources      the patches applied in order to a copy of the sources, stopping
             on fuzz or a reject, and the cases written again by the patched
             model
Synthesis    the patched copy, with the same script as the mainline
Cone         the fan-in of every register whose next state changed, copied
             into the start database and joined to the start nets
Edit         gates that drive nothing swept, new gates placed with every
             start cell locked
Route        the touched nets routed again incrementally, stopping on overflow
Repair       timing on extracted wires, repaired with new buffers only
Finish       fill, DEF, netlist, SPEF, drop and GDS
===========  ==================================================================

Register names match between the start and the patched netlist, but gate
and net names do not, so nets are matched by function. Every register
output, macro output and input port gets the same 16,384 random patterns
in both netlists, and a patched net whose patterns equal those of a start
net is taken from the start netlist. Random patterns can miss a
difference that few states show, so the finished netlist is proved equal
to the patched RTL.

Each ECO is signed off by its own configuration, which includes the
limits of the start release unchanged. Its ``[frozen]`` table holds the
ports, placement, clock tree, pins, pin order, outline, M8, M9 and their
vias to the start database. Its goals bound the net cell change (cells
added less cells removed) at twice the difference between the patched
and the start synthesis, and allow no start cell to move.

A metal-only change instead keeps every cell and connects the pins of
the spare cells of section 6.5 to the nets of the change on the metal
layers.

Release 1.2 was the first ECO, the range edge flags of section 2.7 on
release 1.1 (runs/111-eco1-layout.rst). It changed the data inputs of 16
flops in the result queue, added 51 cells and removed 35. Its patches and
sign-off configuration stand at commit 99c6823, from which it is rebuilt.
