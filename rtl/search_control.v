// ----------------------------------------------------------------------
// search_control.v
// Row commands, fill, pass sequence and bank swap
// ----------------------------------------------------------------------

module search_control #(
    parameter COLUMNS = 16
) (
    input  wire        clk,
    input  wire        reset,
    input  wire        axi_reset,

    // Row command
    input  wire        cmd_valid,
    input  wire [8:0]  cmd_length,
    input  wire        cmd_frame_start,
    output reg         cmd_take,
    output reg         row_active,

    // Reference stripes
    input  wire        ref_beat,
    input  wire        ref_ready,
    output wire        ref_ready_next,
    output wire        window_load,
    output reg  [2:0]  window_load_slot,
    output reg  [6:0]  window_load_word,
    output wire        readback_start,
    input  wire        readback_busy,
    input  wire        stripe_stats_valid,
    output wire [7:0]  stripe_entry,

    // Current blocks
    input  wire        cur_beat,
    input  wire        cur_ready,
    output wire        cur_ready_next,
    output wire        current_load,
    output reg  [3:0]  current_load_row,
    output wire        restart,
    output wire        compensate_allow_0,
    output wire        compensate_allow_1,
    input  wire        compensate_done,
    input  wire        compensate_busy,
    output wire        swap,

    // Search reads
    output reg         searching,
    output wire [2:0]  search_slot,
    output wire [6:0]  search_word,
    output reg         search_reference,
    output reg  [3:0]  search_row,
    output wire        last_row_issue,

    // Cost array rows, aligned with the window row
    output reg         row_valid,
    output reg         row_first,
    output reg         row_last,
    output reg  [3:0]  pixel_base,
    output reg  [11:0] row_tag,
    output wire        array_enable,

    // Estimator
    output wire        seed_start,
    input  wire        reference_done,
    input  wire        done_reference,
    input  wire        estimator_busy,
    output reg  [7:0]  last_index,

    // Results and parameters
    input  wire        can_reserve,
    output wire        reserve,
    output reg  [7:0]  mb_index,
    output reg  [31:0] mb_count,
    input  wire [7:0]  lambda,
    output reg  [7:0]  lambda_shadow
);

    localparam integer GROUPS     = 64 / COLUMNS;
    localparam [2:0]   LAST_GROUP = GROUPS[2:0] - 3'd1;
    localparam [6:0]   COLUMN_COUNT = COLUMNS[6:0];

    // ------------------------------------------------------------------
    // Row command
    // ------------------------------------------------------------------

    reg        cmd_armed;
    reg        aborting;
    reg [8:0]  row_length;
    reg [8:0]  stripes_taken;
    reg [8:0]  stripes_ready;
    reg [8:0]  blocks_taken;
    reg [8:0]  mb_next;
    reg [8:0]  mb_done;
    reg        refine_wait;
    reg        refine_reference;
    reg        seeding;
    reg        ready_0;
    reg        ready_1;

    wire take = ~row_active & cmd_valid & cmd_armed & ~axi_reset;

    wire row_finished = (mb_done == row_length) & ~estimator_busy & ~refine_wait;
    wire abort_finished = aborting & (mb_next == mb_done) & ~estimator_busy & ~refine_wait
                        & ~compensate_busy & ~readback_busy;

    always @(posedge clk) begin
        if (reset) begin
            cmd_armed  <= 1'b0;
            cmd_take   <= 1'b0;
            row_active <= 1'b0;
            aborting   <= 1'b0;
        end else begin
            if (~cmd_valid) begin
                cmd_armed <= 1'b1;
            end else if (take) begin
                cmd_armed <= 1'b0;
            end
            if (take) begin
                cmd_take   <= ~cmd_take;
                row_active <= 1'b1;
            end else if (row_active & (row_finished | abort_finished)) begin
                row_active <= 1'b0;
            end
            if (row_active & axi_reset) begin
                aborting <= 1'b1;
            end else if (~row_active) begin
                aborting <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (take) begin
            row_length <= cmd_length;
            last_index <= cmd_length[7:0] - 8'd1;
        end
    end

    assign seed_start = take & cmd_frame_start;
    assign restart    = take;

    // ------------------------------------------------------------------
    // Stripe loading
    // ------------------------------------------------------------------

    // A stripe may load once the macroblock three before it has started,
    // because its slot holds a live stripe until then. The credit counts
    // the stripes that may start.
    reg        stripes_open;
    reg [2:0]  stripe_credit;

    assign window_load = ref_beat;

    wire stripe_end  = window_load & (window_load_word == 7'd95);
    wire last_stripe = stripes_taken == row_length + 9'd3;

    // ref_ready is a port register, so it is set one edge ahead. It counts
    // the beat in the pin register and the beat that the port may take at
    // this edge. A credit that a swap returns at this edge is left out,
    // which delays a stalled stripe by one edge.
    wire take_end   = ref_ready & (ref_beat ? window_load_word == 7'd94 : window_load_word == 7'd95);
    wire ending     = stripe_end | take_end;
    wire credit_due = ending ? (stripe_credit >= 3'd2) : (stripe_credit != 3'd0);

    assign ref_ready_next = take
                          | (row_active & ~aborting & stripes_open & ~(ending & last_stripe) & credit_due);

    always @(posedge clk) begin
        if (reset) begin
            stripes_open  <= 1'b0;
            stripe_credit <= 3'd0;
        end else if (take) begin
            stripes_open  <= 1'b1;
            stripe_credit <= 3'd5;
        end else begin
            if (stripe_end) begin
                stripes_open <= ~last_stripe;
            end
            if (stripe_end & ~swap) begin
                stripe_credit <= stripe_credit - 3'd1;
            end else if (swap & ~stripe_end) begin
                stripe_credit <= stripe_credit + 3'd1;
            end
        end
    end
    wire stripe_counted = (stripes_taken >= 9'd2) & (stripes_taken < row_length + 9'd2);

    assign readback_start = stripe_end & stripe_counted;

    always @(posedge clk) begin
        if (reset | take) begin
            window_load_word <= 7'd0;
            window_load_slot <= 3'd0;
            stripes_taken    <= 9'd0;
        end else if (window_load) begin
            if (stripe_end) begin
                window_load_word <= 7'd0;
                window_load_slot <= window_load_slot == 3'd5 ? 3'd0 : window_load_slot + 3'd1;
                stripes_taken    <= stripes_taken + 9'd1;
            end else begin
                window_load_word <= window_load_word + 7'd1;
            end
        end
    end

    // The count has moved past the stripe when its statistics come, and
    // stays there until the next stripe ends well after them.
    assign stripe_entry = stripes_taken[7:0] - 8'd3;

    wire stripe_plain_ready = stripe_end & ~stripe_counted;

    always @(posedge clk) begin
        if (reset | take) begin
            stripes_ready <= 9'd0;
        end else if (stripe_plain_ready | stripe_stats_valid) begin
            stripes_ready <= stripes_ready + 9'd1;
        end
    end

    // ------------------------------------------------------------------
    // Current block loading
    // ------------------------------------------------------------------

    // The idle bank takes block n + 1 once macroblock n has started, so it
    // holds a whole block exactly when more blocks were taken than started.
    wire idle_loaded = blocks_taken != mb_next;

    assign current_load = cur_beat;

    // cur_ready is set one edge ahead as well. The block ends with the
    // beat in the pin register or with the beat that the port may take.
    wire block_end      = current_load & (current_load_row == 4'd15);
    wire take_block_end = cur_ready & (cur_beat ? current_load_row == 4'd14 : current_load_row == 4'd15);

    assign cur_ready_next = take
                          | (row_active & ~aborting & ~idle_loaded & ~block_end & ~take_block_end
                             & (blocks_taken != row_length));

    always @(posedge clk) begin
        if (reset | take) begin
            current_load_row <= 4'd0;
            blocks_taken     <= 9'd0;
        end else if (current_load) begin
            current_load_row <= current_load_row + 4'd1;
            if (current_load_row == 4'd15) begin
                blocks_taken <= blocks_taken + 9'd1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Running parameters for the idle block
    // ------------------------------------------------------------------

    wire refine_start = reference_done;
    wire refine_over  = refine_wait & ~estimator_busy;

    always @(posedge clk) begin
        if (reset) begin
            refine_wait <= 1'b0;
            seeding     <= 1'b0;
            ready_0     <= 1'b0;
            ready_1     <= 1'b0;
        end else begin
            if (refine_start) begin
                refine_wait      <= 1'b1;
                refine_reference <= done_reference;
            end else if (refine_over) begin
                refine_wait <= 1'b0;
            end

            if (take) begin
                seeding <= cmd_frame_start;
            end else if (~estimator_busy) begin
                seeding <= 1'b0;
            end

            if (take) begin
                ready_0 <= ~cmd_frame_start;
                ready_1 <= ~cmd_frame_start;
            end else if (seeding & ~estimator_busy) begin
                ready_0 <= 1'b1;
                ready_1 <= 1'b1;
            end else if (swap) begin
                ready_0 <= 1'b0;
                ready_1 <= 1'b0;
            end else if (refine_over) begin
                ready_0 <= ready_0 | ~refine_reference;
                ready_1 <= ready_1 | refine_reference;
            end
        end
    end

    assign compensate_allow_0 = idle_loaded & ready_0 & ~aborting;
    assign compensate_allow_1 = idle_loaded & ready_1 & ~aborting;

    // ------------------------------------------------------------------
    // Macroblock start
    // ------------------------------------------------------------------

    reg [2:0] base_slot;
    reg [2:0] next_base_slot;

    // The idle block is compensated for reference 1 only after the last
    // pass of the running macroblock, so the search has always ended here.
    // The stripe count that the next macroblock needs is kept in its own
    // register, because swap fans out widely and an adder ahead of its
    // compare missed the clock after placement.
    reg [8:0] stripes_needed;

    assign swap = row_active & ~aborting & compensate_done & can_reserve
                & (stripes_ready >= stripes_needed);
    assign reserve = swap;

    always @(posedge clk) begin
        if (reset | take) begin
            mb_next        <= 9'd0;
            stripes_needed <= 9'd5;
            next_base_slot <= 3'd0;
        end else if (swap) begin
            mb_next        <= mb_next + 9'd1;
            stripes_needed <= stripes_needed + 9'd1;
            next_base_slot <= next_base_slot == 3'd5 ? 3'd0 : next_base_slot + 3'd1;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            mb_index <= 8'd0;
        end else if (swap) begin
            mb_index <= mb_next[7:0];
        end
    end

    always @(posedge clk) begin
        if (swap) begin
            base_slot     <= next_base_slot;
            lambda_shadow <= lambda;
        end
    end

    // ------------------------------------------------------------------
    // Pass sequence
    // ------------------------------------------------------------------

    reg [2:0] group;
    reg [4:0] vertical;

    wire [6:0] group_offset = COLUMN_COUNT * {4'd0, group};
    wire [2:0] stripe_step  = group_offset[6:4];
    wire [3:0] slot_sum     = {1'b0, base_slot} + {1'b0, stripe_step};
    wire       group_last   = group == LAST_GROUP;
    wire       pass_last    = group_last & (vertical == 5'd31);
    wire       row_end      = search_row == 4'd15;

    assign search_slot    = slot_sum >= 4'd6 ? slot_sum[2:0] - 3'd6 : slot_sum[2:0];
    assign search_word    = (search_reference ? 7'd48 : 7'd0) + {2'b00, vertical} + {3'b000, search_row};
    assign last_row_issue = searching & row_end;

    always @(posedge clk) begin
        if (reset) begin
            searching <= 1'b0;
        end else if (swap) begin
            searching <= 1'b1;
        end else if (pass_last & row_end & search_reference) begin
            searching <= 1'b0;
        end
    end

    // The counters rest at zero between searches.
    always @(posedge clk) begin
        if (reset | ~searching) begin
            search_reference <= 1'b0;
            group            <= 3'd0;
            vertical         <= 5'd0;
            search_row       <= 4'd0;
        end else begin
            search_row <= search_row + 4'd1;
            if (row_end) begin
                vertical <= vertical + 5'd1;
                if (vertical == 5'd31) begin
                    group <= group_last ? 3'd0 : group + 3'd1;
                    if (group_last) begin
                        search_reference <= 1'b1;
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Row controls to the cost array
    // ------------------------------------------------------------------

    reg        issued_valid;
    reg        issued_first;
    reg        issued_last;
    reg [3:0]  issued_base;
    reg [11:0] issued_tag;
    reg [3:0]  drain;

    always @(posedge clk) begin
        if (reset) begin
            issued_valid <= 1'b0;
            row_valid    <= 1'b0;
            drain        <= 4'd0;
        end else begin
            issued_valid <= searching;
            row_valid    <= issued_valid;
            if (searching) begin
                drain <= 4'd15;
            end else if (drain != 4'd0) begin
                drain <= drain - 4'd1;
            end
        end
    end

    always @(posedge clk) begin
        issued_first <= search_row == 4'd0;
        issued_last  <= row_end;
        issued_base  <= group_offset[3:0];
        issued_tag   <= {mb_index == 8'd0, pass_last, (group == 3'd0) & (vertical == 5'd0),
                         vertical, group, search_reference};
        row_first    <= issued_first;
        row_last     <= issued_last;
        pixel_base   <= issued_base;
        row_tag      <= issued_tag;
    end

    // The array clock runs for the whole pipeline after the last row, so
    // that the best registers and the done pulse settle before it stops.
    assign array_enable = reset | searching | (drain != 4'd0);

    // ------------------------------------------------------------------
    // Macroblock completion
    // ------------------------------------------------------------------

    wire mb_complete = reference_done & done_reference;

    always @(posedge clk) begin
        if (reset) begin
            mb_count <= 32'd0;
        end else if (mb_complete) begin
            mb_count <= mb_count + 32'd1;
        end
    end

    always @(posedge clk) begin
        if (reset | take) begin
            mb_done <= 9'd0;
        end else if (mb_complete) begin
            mb_done <= mb_done + 9'd1;
        end
    end

endmodule
