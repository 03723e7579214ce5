// ----------------------------------------------------------------------
// stats_estimator.v
// Statistics memories and gain and offset estimator
// ----------------------------------------------------------------------

module stats_estimator (
    input  wire        clk,
    input  wire        estimator_clk,
    input  wire        reset,
    output wire        clock_enable,

    // Stripe statistics
    input  wire        stripe_valid,
    input  wire [7:0]  stripe_entry,
    input  wire [63:0] stripe_word,

    // Seeds
    input  wire        seed_start,
    input  wire [7:0]  gain_seed_0,
    input  wire [8:0]  offset_seed_0,
    input  wire [7:0]  gain_seed_1,
    input  wire [8:0]  offset_seed_1,

    // Refinement after a reference search
    input  wire        refine_start,
    input  wire        refine_reference,
    input  wire [7:0]  refine_index,
    input  wire [7:0]  refine_last_index,
    input  wire [5:0]  refine_dx,
    input  wire [15:0] refine_matched_dc,
    input  wire [15:0] current_dc,
    input  wire [15:0] current_mad,
    output wire        busy,

    // Running parameters
    output reg  [7:0]  gain_0,
    output reg  [8:0]  offset_0,
    output reg  [10:0] inverse_0,
    output reg  [7:0]  gain_1,
    output reg  [8:0]  offset_1,
    output reg  [10:0] inverse_1,

    // Statistics read-back
    input  wire        stats_request,
    input  wire        stats_select,
    input  wire [7:0]  stats_entry,
    output reg         stats_ack,
    output reg  [63:0] stats_data
);

    localparam IDLE         = 4'd0;
    localparam LOOKUP       = 4'd1;
    localparam LOOKUP_WAIT  = 4'd2;
    localparam LOOKUP_DATA  = 4'd3;
    localparam GAIN_START   = 4'd4;
    localparam GAIN_DIVIDE  = 4'd5;
    localparam PRODUCT      = 4'd6;
    localparam OFFSET       = 4'd7;
    localparam SMOOTH       = 4'd8;
    localparam INVERSE      = 4'd9;
    localparam INVERSE_WAIT = 4'd10;
    localparam MATCH_WRITE  = 4'd11;

    reg [3:0] state;

    // ------------------------------------------------------------------
    // Memory ports
    // ------------------------------------------------------------------

    reg         reference_enable;
    reg         reference_write;
    reg [7:0]   reference_address;
    reg [63:0]  reference_write_data;
    reg         match_enable;
    reg         match_write;
    reg [7:0]   match_address;
    reg [63:0]  match_write_data;
    wire [63:0] reference_read_data;
    wire [63:0] match_read_data;

    reg         stripe_pending;
    reg [7:0]   pending_entry;
    reg [63:0]  pending_word;
    reg [1:0]   stats_flight;
    reg         stats_flight_select;

    reg [7:0]   lookup_entry;
    reg [7:0]   block_index;
    reg [63:0]  match_word;

    wire estimator_read  = state == LOOKUP;
    wire estimator_write = state == MATCH_WRITE;
    wire stats_wanted    = stats_request & ~stats_ack & ~(|stats_flight);
    wire stripe_grant    = stripe_pending & ~estimator_read;
    wire stats_reference = stats_wanted & ~stats_select & ~estimator_read & ~stripe_pending;
    wire stats_match     = stats_wanted & stats_select & ~estimator_write;

    always @(posedge clk) begin
        if (reset) begin
            stripe_pending <= 1'b0;
        end else if (stripe_valid) begin
            stripe_pending <= 1'b1;
        end else if (stripe_grant) begin
            stripe_pending <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (stripe_valid) begin
            pending_entry <= stripe_entry;
            pending_word  <= stripe_word;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            reference_enable <= 1'b0;
            reference_write  <= 1'b0;
            match_enable     <= 1'b0;
            match_write      <= 1'b0;
        end else begin
            reference_enable <= estimator_read | stripe_grant | stats_reference;
            reference_write  <= stripe_grant;
            match_enable     <= estimator_write | stats_match;
            match_write      <= estimator_write;
        end
    end

    always @(posedge clk) begin
        if (estimator_read) begin
            reference_address <= lookup_entry;
        end else if (stripe_grant) begin
            reference_address <= pending_entry;
        end else begin
            reference_address <= stats_entry;
        end
        reference_write_data <= pending_word;

        if (estimator_write) begin
            match_address <= block_index;
        end else begin
            match_address <= stats_entry;
        end
        match_write_data <= match_word;
    end

    sram_256x64 u_reference_stats (
        .clk        (clk),
        .enable     (reference_enable),
        .write      (reference_write),
        .address    (reference_address),
        .write_data (reference_write_data),
        .read_data  (reference_read_data)
    );

    sram_256x64 u_match_stats (
        .clk        (clk),
        .enable     (match_enable),
        .write      (match_write),
        .address    (match_address),
        .write_data (match_write_data),
        .read_data  (match_read_data)
    );

    // ------------------------------------------------------------------
    // Statistics read-back
    // ------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            stats_flight <= 2'd0;
            stats_ack    <= 1'b0;
        end else begin
            stats_flight <= {stats_flight[0], stats_reference | stats_match};
            if (stats_flight[1]) begin
                stats_ack <= 1'b1;
            end else if (~stats_request) begin
                stats_ack <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (stats_reference | stats_match) begin
            stats_flight_select <= stats_match;
        end
        if (stats_flight[1]) begin
            stats_data <= stats_flight_select ? match_read_data : reference_read_data;
        end
    end

    // ------------------------------------------------------------------
    // Estimator sequence
    // ------------------------------------------------------------------

    reg         seeding;
    reg         reference;
    reg [15:0]  block_dc;
    reg [15:0]  block_mad;
    reg [15:0]  matched_dc;
    reg [15:0]  matched_dc_0;
    reg [15:0]  reference_mad;
    reg [7:0]   gain_block;
    reg [23:0]  gain_product;
    reg signed [11:0] offset_block;
    reg         divide_start;
    reg [21:0]  divide_dividend;
    reg [15:0]  divide_divisor;
    wire        divide_busy;
    wire [10:0] divide_quotient;

    wire [7:0]  gain_old   = reference ? gain_1 : gain_0;
    wire [8:0]  offset_old = reference ? offset_1 : offset_0;

    // Neighbour entry of the match, clamped to the row
    wire signed [6:0] shifted_dx = ($signed({refine_dx[5], refine_dx}) + 7'sd8) >>> 4;
    wire signed [9:0] entry_sum  = $signed({2'b00, refine_index}) + $signed({{3{shifted_dx[6]}}, shifted_dx});
    wire [7:0]  entry_clamped = entry_sum < 10'sd0 ? 8'd0
                              : entry_sum > $signed({2'b00, refine_last_index}) ? refine_last_index
                              : entry_sum[7:0];

    wire [15:0] lookup_mad       = reference ? reference_read_data[63:48] : reference_read_data[31:16];
    wire [21:0] gain_dividend    = {block_mad, 6'd0} + {7'd0, reference_mad[15:1]};
    wire        gain_saturates   = {2'b00, gain_dividend} >= {reference_mad, 8'd0};
    wire [7:0]  quotient_clamped = divide_quotient[7:4] == 4'd0 ? 8'd16 : divide_quotient[7:0];

    // The low bits of the sum only carry into the shifted offset.
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [25:0] offset_sum = $signed({4'd0, block_dc, 6'd0}) - $signed({2'b00, gain_product}) + 26'sd8192;
    /* verilator lint_on UNUSEDSIGNAL */
    wire signed [12:0] offset_mean = ($signed({{4{offset_old[8]}}, offset_old}) + $signed({offset_block[11], offset_block}) + 13'sd1) >>> 1;
    wire [8:0]  offset_clamped = offset_mean < -13'sd256 ? 9'h100
                               : offset_mean > 13'sd255  ? 9'h0ff
                               : offset_mean[8:0];
    wire [7:0]  gain_mean = {1'b0, gain_old[7:1]} + {1'b0, gain_block[7:1]} + {7'd0, gain_old[0] | gain_block[0]};

    wire [7:0]  seed_gain_0 = gain_seed_0 < 8'd16 ? 8'd16 : gain_seed_0;
    wire [7:0]  seed_gain_1 = gain_seed_1 < 8'd16 ? 8'd16 : gain_seed_1;

    always @(posedge estimator_clk) begin
        if (reset) begin
            state        <= IDLE;
            divide_start <= 1'b0;
            gain_0       <= 8'd64;
            offset_0     <= 9'd0;
            inverse_0    <= 11'd256;
            gain_1       <= 8'd64;
            offset_1     <= 9'd0;
            inverse_1    <= 11'd256;
        end else begin
            divide_start <= 1'b0;
            case (state)
                IDLE: begin
                    if (seed_start) begin
                        gain_0    <= seed_gain_0;
                        offset_0  <= offset_seed_0;
                        gain_1    <= seed_gain_1;
                        offset_1  <= offset_seed_1;
                        seeding   <= 1'b1;
                        reference <= 1'b0;
                        state     <= INVERSE;
                    end else if (refine_start) begin
                        seeding      <= 1'b0;
                        reference    <= refine_reference;
                        block_index  <= refine_index;
                        block_dc     <= current_dc;
                        block_mad    <= current_mad;
                        matched_dc   <= refine_matched_dc;
                        lookup_entry <= entry_clamped;
                        state        <= LOOKUP;
                    end
                end

                LOOKUP: begin
                    state <= LOOKUP_WAIT;
                end

                LOOKUP_WAIT: begin
                    state <= LOOKUP_DATA;
                end

                LOOKUP_DATA: begin
                    reference_mad <= lookup_mad;
                    state         <= GAIN_START;
                end

                // A zero MAD keeps the old gain, and a ratio of 256 or more
                // saturates without dividing.
                GAIN_START: begin
                    if (reference_mad == 16'd0) begin
                        gain_block <= gain_old;
                        state      <= PRODUCT;
                    end else if (gain_saturates) begin
                        gain_block <= 8'd255;
                        state      <= PRODUCT;
                    end else begin
                        divide_start    <= 1'b1;
                        divide_dividend <= gain_dividend;
                        divide_divisor  <= reference_mad;
                        state           <= GAIN_DIVIDE;
                    end
                end

                GAIN_DIVIDE: begin
                    if (~divide_start & ~divide_busy) begin
                        gain_block <= quotient_clamped;
                        state      <= PRODUCT;
                    end
                end

                PRODUCT: begin
                    gain_product <= gain_block * matched_dc;
                    state        <= OFFSET;
                end

                OFFSET: begin
                    offset_block <= offset_sum[25:14];
                    state        <= SMOOTH;
                end

                SMOOTH: begin
                    if (reference) begin
                        gain_1   <= gain_mean;
                        offset_1 <= offset_clamped;
                    end else begin
                        gain_0       <= gain_mean;
                        offset_0     <= offset_clamped;
                        matched_dc_0 <= matched_dc;
                    end
                    state <= INVERSE;
                end

                INVERSE: begin
                    divide_start    <= 1'b1;
                    divide_dividend <= 22'd16384 + {15'd0, gain_old[7:1]};
                    divide_divisor  <= {8'd0, gain_old};
                    state           <= INVERSE_WAIT;
                end

                INVERSE_WAIT: begin
                    if (~divide_start & ~divide_busy) begin
                        if (reference) begin
                            inverse_1 <= divide_quotient;
                        end else begin
                            inverse_0 <= divide_quotient;
                        end
                        if (seeding & ~reference) begin
                            reference <= 1'b1;
                            state     <= INVERSE;
                        end else if (~seeding & reference) begin
                            state <= MATCH_WRITE;
                        end else begin
                            state <= IDLE;
                        end
                    end
                end

                // Match statistics write
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    always @(posedge estimator_clk) begin
        if (state == SMOOTH) begin
            match_word <= {matched_dc, matched_dc_0, block_mad, block_dc};
        end
    end

    divider u_divider (
        .clk      (estimator_clk),
        .reset    (reset),
        .start    (divide_start),
        .dividend (divide_dividend),
        .divisor  (divide_divisor),
        .busy     (divide_busy),
        .quotient (divide_quotient)
    );

    assign busy         = state != IDLE;
    assign clock_enable = reset | seed_start | refine_start | busy;

endmodule
