# ----------------------------------------------------------------------
# eco1_edits.tcl
# Result stall flags and revision 2 on release 2.0 spares
# ----------------------------------------------------------------------

# Each eco_gate takes the free spare of its master nearest the listed
# instances or net drivers, and joins its pins to the nets given. Names
# that start with eco1_ are the new nets of the change. The start nets
# below were matched by function against the release 2.0 netlist. The
# comment beside each gives its worst setup slack at SS on sign-off's
# extraction and timer, in release 2.0 and then with the change
# (runs/130-eco1-layout.rst).

set block [ord::get_db_block]

proc pin_net {inst_name pin_name} {
    set inst [[ord::get_db_block] findInst $inst_name]
    [[$inst findITerm $pin_name] getNet] getName
}

# ----------------------------------------------------------------------
# Start nets
# ----------------------------------------------------------------------

# Search control, at the macroblock start
set row_running     _013457_    ;# +76.9 ps, +58.3 ps
set block_ready     _024303_    ;# +232.0 ps, +183.3 ps
set stages_empty    _013456_    ;# +36.7 ps, +10.5 ps
set queue_top_clear _010493_    ;# +268.8 ps, +251.1 ps
set queue_low_room  _013126_    ;# +232.8 ps, +216.5 ps
set stripes_short   _013453_    ;# +48.7 ps, +42.8 ps
set swap_gate       _120338_

# Row command take and its frame-start bit. The take and frame-start
# product itself (seed_start) is driven by an INVx1 with 70 ps of slack,
# which two taps took below zero at sign-off (run 130), so each flag
# builds it again from these two nets.
set row_take        _013138_    ;# +293.7 ps, +215.3 ps
set frame_start     _013041_    ;# +1,351 ps, +1,265 ps

# Register read decode and the data inputs of the changed read bits
set read_plain      _013190_    ;# +390.5 ps, +282.1 ps
set word_status     _013207_    ;# +325.0 ps, +215.6 ps
set word_id         _013204_    ;# +313.9 ps, +208.5 ps
set read_bit_0      _013214_    ;# +133.1 ps, +22.6 ps
set read_bit_1      _051361_    ;# +132.9 ps, +32.8 ps
set read_bit_3      _013233_    ;# +120.1 ps, +12.5 ps
set read_bit_4      _013240_    ;# +132.9 ps, +25.8 ps
set read_flop_0     {u_axi_regs/read_data[0]$_DFFE_PP_}
set read_flop_1     {u_axi_regs/read_data[1]$_DFFE_PP_}
set read_flop_3     {u_axi_regs/read_data[3]$_DFFE_PP_}
set read_flop_4     {u_axi_regs/read_data[4]$_DFFE_PP_}

set core_reset [pin_net {u_core_reset_sync/second_stage$_DFF_PN0_} QN]
set axi_reset  [pin_net {u_axi_reset_sync/second_stage$_DFF_PN0_} QN]

# ----------------------------------------------------------------------
# STATUS bit 3, result stall in this frame
# ----------------------------------------------------------------------

set frame_flop [eco_gate frame_flop DFFHQNx1_ASAP7_75t_L $swap_gate {D eco1_frame_d QN eco1_frame_n}]
set frame_site [$frame_flop getName]

# Queue full: committed above 4
eco_gate queue_full NAND2x1_ASAP7_75t_L [list $queue_top_clear $queue_low_room] \
    [list A $queue_top_clear B $queue_low_room Y eco1_queue_full]
eco_gate row_ready_n NAND2x1_ASAP7_75t_L [list $row_running $block_ready] \
    [list A $row_running B $block_ready Y eco1_row_ready_n]
eco_gate block_ready_n NAND2x1_ASAP7_75t_L [list $frame_site] \
    [list A $stages_empty B eco1_queue_full Y eco1_block_ready_n]
eco_gate waiting NOR2x1_ASAP7_75t_L [list $frame_site] \
    {A eco1_row_ready_n B eco1_block_ready_n Y eco1_waiting}
eco_gate stripes_in INVx1_ASAP7_75t_L [list $stripes_short] \
    [list A $stripes_short Y eco1_stripes_in]
eco_gate frame INVx1_ASAP7_75t_L [list $frame_site] \
    {A eco1_frame_n Y eco1_frame}

# Set term or held flag, inverted
eco_gate frame_next_n AOI21x1_ASAP7_75t_L [list $frame_site] \
    {A1 eco1_waiting A2 eco1_stripes_in B eco1_frame Y eco1_frame_next_n}

# Cleared by a core reset or a frame-start take
set reset_tap [eco_tree_tap $core_reset [list $frame_site]]
eco_gate frame_keep AOI21x1_ASAP7_75t_L [list $frame_site] \
    [list A1 $row_take A2 $frame_start B $reset_tap Y eco1_frame_keep]
eco_gate frame_clear INVx2_ASAP7_75t_L [list $frame_site] \
    {A eco1_frame_keep Y eco1_frame_clear}
eco_gate frame_function NOR2x1_ASAP7_75t_L [list $frame_site] \
    {A eco1_frame_clear B eco1_frame_next_n Y eco1_frame_function}

# Scan multiplexer, and a buffer on the link to the next flop, whose
# hold at FF came to 2.6 ps straight from QN (run 130)
set scan_tap [eco_tree_tap scan_en [list $frame_site]]
eco_gate frame_scan_out BUFx2_ASAP7_75t_L [list $frame_site] \
    {A eco1_frame_n Y eco1_frame_scan_out}
set scan_in [eco_scan_link $frame_flop eco1_frame_scan_out]
eco_gate frame_scan_en_n INVx1_ASAP7_75t_L [list $frame_site] \
    [list A $scan_tap Y eco1_frame_scan_en_n]
eco_gate frame_mux AO22x1_ASAP7_75t_L [list $frame_site] \
    [list A1 $scan_tap A2 $scan_in B1 eco1_frame_scan_en_n B2 eco1_frame_function Y eco1_frame_d]

# ----------------------------------------------------------------------
# STATUS bit 4, result stall in the previous frame
# ----------------------------------------------------------------------

set previous_flop [eco_gate previous_flop DFFHQNx1_ASAP7_75t_L [list $frame_site] \
                       {D eco1_previous_d QN eco1_previous_n}]
set previous_site [$previous_flop getName]

# Bit 3 at a frame-start take, held otherwise, inverted
eco_gate frame_take_n NAND2x1_ASAP7_75t_L [list $previous_site] \
    [list A $row_take B $frame_start Y eco1_frame_take_n]
eco_gate frame_take INVx1_ASAP7_75t_L [list $previous_site] \
    {A eco1_frame_take_n Y eco1_frame_take}
eco_gate previous_hold_n AO22x1_ASAP7_75t_L [list $previous_site] \
    {A1 eco1_frame_take A2 eco1_frame_n B1 eco1_frame_take_n B2 eco1_previous_n Y eco1_previous_hold_n}
set reset_tap [eco_tree_tap $core_reset [list $previous_site]]
eco_gate previous_function NOR2x1_ASAP7_75t_L [list $previous_site] \
    [list A $reset_tap B eco1_previous_hold_n Y eco1_previous_function]
eco_gate previous INVx1_ASAP7_75t_L [list $previous_site] \
    {A eco1_previous_n Y eco1_previous}

# Scan multiplexer and link buffer
set scan_tap [eco_tree_tap scan_en [list $previous_site]]
eco_gate previous_scan_out BUFx2_ASAP7_75t_L [list $previous_site] \
    {A eco1_previous_n Y eco1_previous_scan_out}
set scan_in [eco_scan_link $previous_flop eco1_previous_scan_out]
eco_gate previous_scan_en_n INVx1_ASAP7_75t_L [list $previous_site] \
    [list A $scan_tap Y eco1_previous_scan_en_n]
eco_gate previous_mux AO22x1_ASAP7_75t_L [list $previous_site] \
    [list A1 $scan_tap A2 $scan_in B1 eco1_previous_scan_en_n B2 eco1_previous_function Y eco1_previous_d]

# ----------------------------------------------------------------------
# Register reads
# ----------------------------------------------------------------------

# A read of region 0 has araddr[12] low, since the decode already asks
# for equal region bits. The read data register clears while the AXI
# domain is in reset, whatever the address, so an AXI reset blocks the
# new terms too.
set region_tap [eco_tree_tap {s_axi_araddr[12]} [list $read_flop_3]]
set axi_reset_tap [eco_tree_tap $axi_reset [list $read_flop_3]]
eco_gate read_open NOR2x1_ASAP7_75t_L [list $read_flop_3] \
    [list A $region_tap B $axi_reset_tap Y eco1_read_open]
eco_gate read_shut INVx1_ASAP7_75t_L [list $read_flop_3] \
    {A eco1_read_open Y eco1_read_shut}

# STATUS bits 3 and 4 are zero in the start's read data, so each flag
# is joined to it by an OR with the STATUS read.
eco_gate status_read_n NAND2x1_ASAP7_75t_L [list $read_plain $word_status] \
    [list A $read_plain B $word_status Y eco1_status_read_n]
eco_gate status_read NOR2x1_ASAP7_75t_L [list $read_flop_3 $read_flop_4] \
    {A eco1_status_read_n B eco1_read_shut Y eco1_status_read}

eco_cut $read_bit_3 $read_flop_3 D eco1_read_data_3
eco_gate read_data_3 AO22x1_ASAP7_75t_L [list $read_flop_3] \
    [list A1 $read_bit_3 A2 $read_bit_3 B1 eco1_status_read B2 eco1_frame Y eco1_read_data_3]

eco_cut $read_bit_4 $read_flop_4 D eco1_read_data_4
eco_gate read_data_4 AO22x1_ASAP7_75t_L [list $read_flop_4] \
    [list A1 $read_bit_4 A2 $read_bit_4 B1 eco1_status_read B2 eco1_previous Y eco1_read_data_4]

# ID revision 0x01 to 0x02: bit 0 cleared and bit 1 set on an ID read
eco_gate id_read_n NAND2x1_ASAP7_75t_L [list $read_plain $word_id] \
    [list A $read_plain B $word_id Y eco1_id_read_n]

eco_cut $read_bit_0 $read_flop_0 D eco1_read_data_0
eco_gate read_data_0_n OAI21x1_ASAP7_75t_L [list $read_flop_0] \
    [list A1 eco1_id_read_n A2 eco1_read_shut B $read_bit_0 Y eco1_read_data_0_n]
eco_gate read_data_0 INVx1_ASAP7_75t_L [list $read_flop_0] \
    {A eco1_read_data_0_n Y eco1_read_data_0}

eco_cut $read_bit_1 $read_flop_1 D eco1_read_data_1
eco_gate read_bit_1_n INVx1_ASAP7_75t_L [list $read_flop_1] \
    [list A $read_bit_1 Y eco1_read_bit_1_n]
eco_gate read_data_1 OAI21x1_ASAP7_75t_L [list $read_flop_1] \
    [list A1 eco1_id_read_n A2 eco1_read_shut B eco1_read_bit_1_n Y eco1_read_data_1]
