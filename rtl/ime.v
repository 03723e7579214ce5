// ----------------------------------------------------------------------
// ime.v
// Integer motion search engine, top level
// ----------------------------------------------------------------------

/* verilator lint_off UNUSEDSIGNAL */
module ime #(
    parameter COLUMNS = 16
) (
    // Clock, reset and divided-clock phase
    input  wire         clk,
    input  wire         rst_n,
    input  wire         axi_phase,

    // West: reference fetch
    input  wire [127:0] ref_data,
    input  wire         ref_valid,
    output wire         ref_ready,

    // West: neighbour results in
    input  wire [63:0]  nbr_in_data,
    input  wire         nbr_in_valid,
    output wire         nbr_in_ready,

    // North: current block
    input  wire [127:0] cur_data,
    input  wire         cur_valid,
    output wire         cur_ready,

    // East: results
    output wire [63:0]  res_data,
    output wire         res_valid,
    input  wire         res_ready,

    // East: neighbour results out
    output wire [63:0]  nbr_out_data,
    output wire         nbr_out_valid,
    input  wire         nbr_out_ready,

    // South: AXI4-Lite slave
    input  wire         s_axi_aresetn,
    input  wire [12:0]  s_axi_awaddr,
    input  wire         s_axi_awvalid,
    output wire         s_axi_awready,
    input  wire [31:0]  s_axi_wdata,
    input  wire [3:0]   s_axi_wstrb,
    input  wire         s_axi_wvalid,
    output wire         s_axi_wready,
    output wire [1:0]   s_axi_bresp,
    output wire         s_axi_bvalid,
    input  wire         s_axi_bready,
    input  wire [12:0]  s_axi_araddr,
    input  wire         s_axi_arvalid,
    output wire         s_axi_arready,
    output wire [31:0]  s_axi_rdata,
    output wire [1:0]   s_axi_rresp,
    output wire         s_axi_rvalid,
    input  wire         s_axi_rready,

    // South: scan
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);
/* verilator lint_on UNUSEDSIGNAL */

    wire reset;
    wire axi_reset;
    wire core_reset_n;
    wire axi_reset_n;
    wire axi_clk;
    wire array_clk;
    wire estimator_clk;

    // ------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------

    reset_sync u_core_reset_sync (
        .clk           (clk),
        .async_reset_n (rst_n),
        .sync_reset_n  (core_reset_n)
    );

    clock_gate u_axi_clock_gate (
        .clk         (clk),
        .enable      (axi_phase),
        .test_enable (test_mode),
        .gated_clk   (axi_clk)
    );

    reset_sync u_axi_reset_sync (
        .clk           (axi_clk),
        .async_reset_n (s_axi_aresetn),
        .sync_reset_n  (axi_reset_n)
    );

    assign reset     = ~core_reset_n;
    assign axi_reset = ~axi_reset_n;

    // Port copies of the synchronizers, one set for each side, gate the
    // readies and valids at the pins. The main pair drives wide reset
    // trees, which left too little of the output budget for the gate.
    wire west_reset_n;
    wire west_axi_reset_n;
    wire north_reset_n;
    wire north_axi_reset_n;
    wire east_reset_n;

    reset_sync u_west_reset_sync (
        .clk           (clk),
        .async_reset_n (rst_n),
        .sync_reset_n  (west_reset_n)
    );

    reset_sync u_west_axi_reset_sync (
        .clk           (axi_clk),
        .async_reset_n (s_axi_aresetn),
        .sync_reset_n  (west_axi_reset_n)
    );

    reset_sync u_north_reset_sync (
        .clk           (clk),
        .async_reset_n (rst_n),
        .sync_reset_n  (north_reset_n)
    );

    reset_sync u_north_axi_reset_sync (
        .clk           (axi_clk),
        .async_reset_n (s_axi_aresetn),
        .sync_reset_n  (north_axi_reset_n)
    );

    reset_sync u_east_reset_sync (
        .clk           (clk),
        .async_reset_n (rst_n),
        .sync_reset_n  (east_reset_n)
    );

    wire array_enable;
    wire estimator_enable;

    clock_gate u_array_clock_gate (
        .clk         (clk),
        .enable      (array_enable),
        .test_enable (test_mode),
        .gated_clk   (array_clk)
    );

    clock_gate u_estimator_clock_gate (
        .clk         (clk),
        .enable      (estimator_enable),
        .test_enable (test_mode),
        .gated_clk   (estimator_clk)
    );

    // ------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------

    wire        row_active;
    wire [7:0]  mb_index;
    wire [31:0] mb_count;
    wire [7:0]  lambda;
    wire [7:0]  gain_seed_0;
    wire [8:0]  offset_seed_0;
    wire [7:0]  gain_seed_1;
    wire [8:0]  offset_seed_1;
    wire        cmd_valid;
    wire [8:0]  cmd_length;
    wire        cmd_frame_start;
    wire        cmd_take;
    wire        stats_request;
    wire        stats_select;
    wire [7:0]  stats_entry;
    wire        stats_ack;
    wire [63:0] stats_data;

    wire        axi_awready;
    wire        axi_wready;
    wire        axi_bvalid;
    wire        axi_arready;
    wire        axi_rvalid;

    axi_regs #(
        .COLUMNS (COLUMNS)
    ) u_axi_regs (
        .axi_clk         (axi_clk),
        .axi_reset_n     (axi_reset_n),
        .s_axi_awaddr    (s_axi_awaddr),
        .s_axi_awvalid   (s_axi_awvalid),
        .s_axi_awready   (axi_awready),
        .s_axi_wdata     (s_axi_wdata),
        .s_axi_wstrb     (s_axi_wstrb),
        .s_axi_wvalid    (s_axi_wvalid),
        .s_axi_wready    (axi_wready),
        .s_axi_bresp     (s_axi_bresp),
        .s_axi_bvalid    (axi_bvalid),
        .s_axi_bready    (s_axi_bready),
        .s_axi_araddr    (s_axi_araddr),
        .s_axi_arvalid   (s_axi_arvalid),
        .s_axi_arready   (axi_arready),
        .s_axi_rdata     (s_axi_rdata),
        .s_axi_rresp     (s_axi_rresp),
        .s_axi_rvalid    (axi_rvalid),
        .s_axi_rready    (s_axi_rready),
        .core_in_reset   (reset),
        .row_active      (row_active),
        .mb_index        (mb_index),
        .mb_count        (mb_count),
        .lambda          (lambda),
        .gain_seed0      (gain_seed_0),
        .offset_seed0    (offset_seed_0),
        .gain_seed1      (gain_seed_1),
        .offset_seed1    (offset_seed_1),
        .cmd_valid       (cmd_valid),
        .cmd_length      (cmd_length),
        .cmd_frame_start (cmd_frame_start),
        .cmd_take        (cmd_take),
        .stats_request   (stats_request),
        .stats_select    (stats_select),
        .stats_entry     (stats_entry),
        .stats_ack       (stats_ack),
        .stats_data      (stats_data)
    );

    assign s_axi_awready = axi_awready & axi_reset_n;
    assign s_axi_wready  = axi_wready & axi_reset_n;
    assign s_axi_bvalid  = axi_bvalid & axi_reset_n;
    assign s_axi_arready = axi_arready & axi_reset_n;
    assign s_axi_rvalid  = axi_rvalid & axi_reset_n;

    // ------------------------------------------------------------------
    // Search control
    // ------------------------------------------------------------------

    wire         ref_port_enable;
    wire         cur_port_enable;
    wire [127:0] ref_beat_data;
    wire         ref_beat;
    wire         ref_ready_next;
    wire [127:0] cur_beat_data;
    wire         cur_beat;
    wire         cur_ready_next;
    wire        window_load;
    wire [2:0]  window_load_slot;
    wire [6:0]  window_load_word;
    wire        readback_start;
    wire        readback_busy;
    wire        stripe_stats_valid;
    wire [63:0] stripe_stats_word;
    wire [7:0]  stripe_entry;
    wire        current_load;
    wire [3:0]  current_load_row;
    wire        restart;
    wire        compensate_allow_0;
    wire        compensate_allow_1;
    wire        compensate_done;
    wire        compensate_busy;
    wire        swap;
    wire        searching;
    wire [2:0]  search_slot;
    wire [6:0]  search_word;
    wire        search_reference;
    wire [3:0]  search_row;
    wire        last_row_issue;
    wire        row_valid;
    wire        row_first;
    wire        row_last;
    wire [3:0]  pixel_base;
    wire [11:0] row_tag;
    wire        seed_start;
    wire        reference_done;
    wire        done_reference;
    wire        estimator_busy;
    wire [7:0]  last_index;
    wire        can_reserve;
    wire        reserve;
    wire [7:0]  lambda_shadow;
    wire [7:0]  gain_0;
    wire [8:0]  offset_0;
    wire [10:0] inverse_0;
    wire [7:0]  gain_1;
    wire [8:0]  offset_1;
    wire [10:0] inverse_1;

    search_control #(
        .COLUMNS (COLUMNS)
    ) u_search_control (
        .clk                (clk),
        .reset              (reset),
        .axi_reset          (axi_reset),
        .cmd_valid          (cmd_valid),
        .cmd_length         (cmd_length),
        .cmd_frame_start    (cmd_frame_start),
        .cmd_take           (cmd_take),
        .row_active         (row_active),
        .ref_beat           (ref_beat),
        .ref_ready          (ref_ready),
        .ref_ready_next     (ref_ready_next),
        .window_load        (window_load),
        .window_load_slot   (window_load_slot),
        .window_load_word   (window_load_word),
        .readback_start     (readback_start),
        .readback_busy      (readback_busy),
        .stripe_stats_valid (stripe_stats_valid),
        .stripe_entry       (stripe_entry),
        .cur_beat           (cur_beat),
        .cur_ready          (cur_ready),
        .cur_ready_next     (cur_ready_next),
        .current_load       (current_load),
        .current_load_row   (current_load_row),
        .restart            (restart),
        .compensate_allow_0 (compensate_allow_0),
        .compensate_allow_1 (compensate_allow_1),
        .compensate_done    (compensate_done),
        .compensate_busy    (compensate_busy),
        .swap               (swap),
        .searching          (searching),
        .search_slot        (search_slot),
        .search_word        (search_word),
        .search_reference   (search_reference),
        .search_row         (search_row),
        .last_row_issue     (last_row_issue),
        .row_valid          (row_valid),
        .row_first          (row_first),
        .row_last           (row_last),
        .pixel_base         (pixel_base),
        .row_tag            (row_tag),
        .array_enable       (array_enable),
        .seed_start         (seed_start),
        .reference_done     (reference_done),
        .done_reference     (done_reference),
        .estimator_busy     (estimator_busy),
        .last_index         (last_index),
        .can_reserve        (can_reserve),
        .reserve            (reserve),
        .mb_index           (mb_index),
        .mb_count           (mb_count),
        .lambda             (lambda),
        .lambda_shadow      (lambda_shadow)
    );

    // ------------------------------------------------------------------
    // Stream ports
    // ------------------------------------------------------------------

    // A beat is refused from the moment either reset input asserts.
    assign ref_port_enable = west_reset_n & west_axi_reset_n;
    assign cur_port_enable = north_reset_n & north_axi_reset_n;

    stream_port #(
        .WIDTH (128)
    ) u_ref_port (
        .clk        (clk),
        .reset      (reset),
        .enable     (ref_port_enable),
        .in_data    (ref_data),
        .in_valid   (ref_valid),
        .in_ready   (ref_ready),
        .ready_next (ref_ready_next),
        .beat_data  (ref_beat_data),
        .beat_valid (ref_beat)
    );

    stream_port #(
        .WIDTH (128)
    ) u_cur_port (
        .clk        (clk),
        .reset      (reset),
        .enable     (cur_port_enable),
        .in_data    (cur_data),
        .in_valid   (cur_valid),
        .in_ready   (cur_ready),
        .ready_next (cur_ready_next),
        .beat_data  (cur_beat_data),
        .beat_valid (cur_beat)
    );

    // ------------------------------------------------------------------
    // Memories
    // ------------------------------------------------------------------

    wire [255:0] window_row;
    wire [127:0] current_plain;
    wire [127:0] current_comp;
    wire [15:0]  current_dc;
    wire [15:0]  current_mad;

    window_buffer u_window_buffer (
        .clk            (clk),
        .reset          (reset),
        .load_valid     (window_load),
        .load_slot      (window_load_slot),
        .load_word      (window_load_word),
        .load_data      (ref_beat_data),
        .readback_start (readback_start),
        .readback_slot  (window_load_slot),
        .readback_busy  (readback_busy),
        .stats_valid    (stripe_stats_valid),
        .stats_word     (stripe_stats_word),
        .search_read    (searching),
        .search_slot    (search_slot),
        .search_word    (search_word),
        .window_row     (window_row)
    );

    current_buffer u_current_buffer (
        .clk                (clk),
        .reset              (reset),
        .load_valid         (current_load),
        .load_row           (current_load_row),
        .load_data          (cur_beat_data),
        .restart            (restart),
        .compensate_allow_0 (compensate_allow_0),
        .compensate_allow_1 (compensate_allow_1),
        .offset_0           (offset_0),
        .offset_1           (offset_1),
        .inverse_0          (inverse_0),
        .inverse_1          (inverse_1),
        .compensate_done    (compensate_done),
        .compensate_busy    (compensate_busy),
        .search_read        (searching),
        .search_reference   (search_reference),
        .search_row         (search_row),
        .current_plain      (current_plain),
        .current_comp       (current_comp),
        .swap               (swap),
        .current_dc         (current_dc),
        .current_mad        (current_mad)
    );

    // ------------------------------------------------------------------
    // Cost array and selection
    // ------------------------------------------------------------------

    wire                     column_valid;
    wire [COLUMNS * 16 - 1:0] column_sad_plain;
    wire [COLUMNS * 16 - 1:0] column_sad_comp;
    wire [COLUMNS * 16 - 1:0] column_block_sum;
    wire [11:0]              column_tag;
    wire                     best_update;
    wire [19:0]              best_plain_cost;
    wire [5:0]               best_plain_dx;
    wire [4:0]               best_plain_dy;
    wire [19:0]              best_comp_cost;
    wire [5:0]               best_comp_dx;
    wire [4:0]               best_comp_dy;
    wire [15:0]              best_comp_block_sum;
    wire                     chosen_compensated;

    cost_array #(
        .COLUMNS   (COLUMNS),
        .TAG_WIDTH (12)
    ) u_cost_array (
        .clk              (array_clk),
        .reset            (reset),
        .row_valid        (row_valid),
        .row_first        (row_first),
        .row_last         (row_last),
        .pixel_base       (pixel_base),
        .window_row       (window_row),
        .current_plain    (current_plain),
        .current_comp     (current_comp),
        .row_tag          (row_tag),
        .column_valid     (column_valid),
        .column_sad_plain (column_sad_plain),
        .column_sad_comp  (column_sad_comp),
        .column_block_sum (column_block_sum),
        .column_tag       (column_tag)
    );

    cost_select #(
        .COLUMNS   (COLUMNS),
        .TAG_WIDTH (12)
    ) u_cost_select (
        .clk                 (array_clk),
        .reset               (reset),
        .column_valid        (column_valid),
        .column_sad_plain    (column_sad_plain),
        .column_sad_comp     (column_sad_comp),
        .column_block_sum    (column_block_sum),
        .column_tag          (column_tag),
        .lambda              (lambda_shadow),
        .gain_reference0     (gain_0),
        .gain_reference1     (gain_1),
        .best_update         (best_update),
        .reference_done      (reference_done),
        .done_reference      (done_reference),
        .best_plain_cost     (best_plain_cost),
        .best_plain_dx       (best_plain_dx),
        .best_plain_dy       (best_plain_dy),
        .best_comp_cost      (best_comp_cost),
        .best_comp_dx        (best_comp_dx),
        .best_comp_dy        (best_comp_dy),
        .best_comp_block_sum (best_comp_block_sum),
        .chosen_compensated  (chosen_compensated)
    );

    // ------------------------------------------------------------------
    // Statistics and estimator
    // ------------------------------------------------------------------

    stats_estimator u_stats_estimator (
        .clk               (clk),
        .estimator_clk     (estimator_clk),
        .reset             (reset),
        .clock_enable      (estimator_enable),
        .stripe_valid      (stripe_stats_valid),
        .stripe_entry      (stripe_entry),
        .stripe_word       (stripe_stats_word),
        .seed_start        (seed_start),
        .gain_seed_0       (gain_seed_0),
        .offset_seed_0     (offset_seed_0),
        .gain_seed_1       (gain_seed_1),
        .offset_seed_1     (offset_seed_1),
        .refine_start      (reference_done),
        .refine_reference  (done_reference),
        .refine_index      (mb_index),
        .refine_last_index (last_index),
        .refine_dx         (best_comp_dx),
        .refine_matched_dc (best_comp_block_sum),
        .current_dc        (current_dc),
        .current_mad       (current_mad),
        .busy              (estimator_busy),
        .gain_0            (gain_0),
        .offset_0          (offset_0),
        .inverse_0         (inverse_0),
        .gain_1            (gain_1),
        .offset_1          (offset_1),
        .inverse_1         (inverse_1),
        .stats_request     (stats_request),
        .stats_select      (stats_select),
        .stats_entry       (stats_entry),
        .stats_ack         (stats_ack),
        .stats_data        (stats_data)
    );

    // ------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------

    // The result goes to the queue one cycle after the done pulse, from the
    // best registers, which hold until the next pass ends. The sequence bit
    // is taken with the pulse because MB_COUNT moves at the same edge. The
    // running gain and offset are still those that compensated the block,
    // because the refinement that the pulse starts writes them only
    // several cycles later.
    reg  result_valid;
    reg  result_reference;
    reg  result_sequence;
    wire queue_res_valid;

    always @(posedge clk) begin
        if (reset) begin
            result_valid <= 1'b0;
        end else begin
            result_valid <= reference_done;
        end
    end

    always @(posedge clk) begin
        if (reference_done) begin
            result_reference <= done_reference;
            result_sequence  <= mb_count[0];
        end
    end

    result_queue u_result_queue (
        .clk                (clk),
        .reset              (reset),
        .reserve            (reserve),
        .can_reserve        (can_reserve),
        .result_valid       (result_valid),
        .result_reference   (result_reference),
        .result_mb_index    (mb_index),
        .result_sequence    (result_sequence),
        .result_chosen_kind (chosen_compensated),
        .result_plain_cost  (best_plain_cost),
        .result_plain_dx    (best_plain_dx),
        .result_plain_dy    (best_plain_dy),
        .result_comp_cost   (best_comp_cost),
        .result_comp_dx     (best_comp_dx),
        .result_comp_dy     (best_comp_dy),
        .result_gain        (result_reference ? gain_1 : gain_0),
        .result_offset      (result_reference ? offset_1 : offset_0),
        .res_data           (res_data),
        .res_valid          (queue_res_valid),
        .res_ready          (res_ready)
    );

    assign res_valid = queue_res_valid & east_reset_n;

    // ------------------------------------------------------------------
    // Crossing bus
    // ------------------------------------------------------------------

    wire [63:0] west_data;
    wire        west_valid;
    wire        west_ready;
    wire [63:0] centre_data;
    wire        centre_valid;
    wire        centre_ready;
    wire        crossing_in_ready;
    wire        crossing_out_valid;

    crossing_entry #(
        .WIDTH (64)
    ) u_crossing_west (
        .clk       (clk),
        .reset     (reset),
        .in_data   (nbr_in_data),
        .in_valid  (nbr_in_valid),
        .in_ready  (crossing_in_ready),
        .out_data  (west_data),
        .out_valid (west_valid),
        .out_ready (west_ready)
    );

    crossing_slice #(
        .WIDTH (64)
    ) u_crossing_centre (
        .clk       (clk),
        .reset     (reset),
        .in_data   (west_data),
        .in_valid  (west_valid),
        .in_ready  (west_ready),
        .out_data  (centre_data),
        .out_valid (centre_valid),
        .out_ready (centre_ready)
    );

    crossing_slice #(
        .WIDTH (64)
    ) u_crossing_east (
        .clk       (clk),
        .reset     (reset),
        .in_data   (centre_data),
        .in_valid  (centre_valid),
        .in_ready  (centre_ready),
        .out_data  (nbr_out_data),
        .out_valid (crossing_out_valid),
        .out_ready (nbr_out_ready)
    );

    assign nbr_in_ready  = crossing_in_ready & west_reset_n;
    assign nbr_out_valid = crossing_out_valid & east_reset_n;

    // ------------------------------------------------------------------
    // Scan
    // ------------------------------------------------------------------

    // Chains are stitched in the layout, so the RTL leaves them open.
    assign scan_out = 16'd0;

    // ------------------------------------------------------------------
    // Search latency check
    // ------------------------------------------------------------------

    // The best update of a pass must follow the edge that writes the read
    // address of its last row by at most 13 edges.
    reg       latency_pending;
    reg [3:0] latency_age;

    always @(posedge clk) begin
        if (reset) begin
            latency_pending <= 1'b0;
            latency_age     <= 4'd0;
        end else if (last_row_issue) begin
            latency_pending <= 1'b1;
            latency_age     <= 4'd0;
        end else if (best_update) begin
            latency_pending <= 1'b0;
        end else if (latency_pending) begin
            latency_age <= latency_age + 4'd1;
        end
    end

    always @(posedge clk) begin
        if (core_reset_n) begin
            assert (~latency_pending | (latency_age <= 4'd13));
            assert (~best_update | latency_pending);
        end
    end

endmodule
