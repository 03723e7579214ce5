// ----------------------------------------------------------------------
// cost_select.v
// Candidate costs, minimum trees and best registers
// ----------------------------------------------------------------------

module cost_select #(
    parameter COLUMNS   = 16,
    parameter TAG_WIDTH = 12
) (
    input  wire                  clk,
    input  wire                  reset,
    input  wire                  column_valid,
    input  wire [COLUMNS*16-1:0] column_sad_plain,
    input  wire [COLUMNS*16-1:0] column_sad_comp,
    input  wire [COLUMNS*16-1:0] column_block_sum,
    input  wire [TAG_WIDTH-1:0]  column_tag,
    input  wire [7:0]            lambda,
    input  wire [7:0]            gain_reference0,
    input  wire [7:0]            gain_reference1,
    output reg                   best_update,
    output reg                   reference_done,
    output reg                   done_reference,
    output reg  [19:0]           best_plain_cost,
    output reg  [5:0]            best_plain_dx,
    output reg  [4:0]            best_plain_dy,
    output reg  [19:0]           best_comp_cost,
    output reg  [5:0]            best_comp_dx,
    output reg  [4:0]            best_comp_dy,
    output reg  [15:0]           best_comp_block_sum,
    output reg                   chosen_compensated
);

    localparam GROUPS = COLUMNS / 4;
    localparam INDEX_BITS = (COLUMNS > 8) ? 4 : 3;
    localparam [31:0] GROUP_COUNT = 64 / COLUMNS;

    genvar column;
    genvar group;

    // ------------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------------

    function [5:0] magnitude;
        input [6:0] value;
        begin
            magnitude = value[6] ? 6'd0 - value[5:0] : value[5:0];
        end
    endfunction

    // Signed Exp-Golomb length of v is 2 * bit_length(|v|) + 1
    function [2:0] bit_length;
        input [5:0] value;
        integer position;
        begin
            bit_length = 3'd0;
            for (position = 0; position < 6; position = position + 1) begin
                if (value[position]) begin
                    bit_length = position[2:0] + 3'd1;
                end
            end
        end
    endfunction

    // Entries are {cost, index}. The first argument is earlier in search
    // order and wins ties.
    function [22:0] lower_entry;
        input [22:0] first;
        input [22:0] second;
        begin
            lower_entry = (second[22:4] < first[22:4]) ? second : first;
        end
    endfunction

    // ------------------------------------------------------------------
    // Pass fields and predictors
    // ------------------------------------------------------------------

    reg [5:0] predictor0_x;
    reg [4:0] predictor0_y;
    reg [5:0] predictor1_x;
    reg [4:0] predictor1_y;

    wire       reference = column_tag[0];
    wire [2:0] group_code = column_tag[3:1];
    wire [4:0] dy_code = column_tag[8:4];
    wire       row_start = column_tag[11];

    wire [5:0] predictor_x = row_start ? 6'd0 : (reference ? predictor1_x : predictor0_x);
    wire [4:0] predictor_y = row_start ? 5'd0 : (reference ? predictor1_y : predictor0_y);

    wire [4:0] dy = {~dy_code[4], dy_code[3:0]};
    wire [6:0] dy_delta = {{2{dy[4]}}, dy} - {{2{predictor_y[4]}}, predictor_y};
    wire [5:0] group_offset = {3'd0, group_code} << INDEX_BITS;

    // ------------------------------------------------------------------
    // Pass constants
    // ------------------------------------------------------------------

    // The array holds the tag from the last row of a pass, so these three
    // free-running stages settle before the pass result arrives and hold
    // until the next pass ends. Predictors change only after the last pass
    // of their reference, and lambda only between macroblocks.
    reg [7:0]            gain;
    reg [6:0]            dx_start;
    reg [2:0]            dy_length;
    reg [4*COLUMNS-1:0]  vector_length;
    reg [13*COLUMNS-1:0] vector_cost;

    always @(posedge clk) begin
        gain <= reference ? gain_reference1 : gain_reference0;
        dx_start <= {1'b0, group_offset} - 7'd32 - {predictor_x[5], predictor_x};
        dy_length <= bit_length(magnitude(dy_delta));
    end

    generate
        for (column = 0; column < COLUMNS; column = column + 1) begin : vectors
            wire [6:0]  dx_delta = dx_start + column;
            wire [2:0]  dx_length = bit_length(magnitude(dx_delta));
            wire [11:0] vector_product = lambda * vector_length[4*column +: 4];

            always @(posedge clk) begin
                vector_length[4*column +: 4] <= dx_length + dy_length + 4'd1;
                vector_cost[13*column +: 13] <= {vector_product, 1'b0};
            end
        end
    endgenerate

    // ------------------------------------------------------------------
    // Station 7: gain product
    // ------------------------------------------------------------------

    reg [18*COLUMNS-1:0] comp_scaled;
    reg [16*COLUMNS-1:0] plain_sad;
    reg [16*COLUMNS-1:0] block_hold;
    reg                  valid_scaled;
    reg [TAG_WIDTH-1:0]  tag_scaled;

    generate
        for (column = 0; column < COLUMNS; column = column + 1) begin : products
            wire [23:0] comp_product = column_sad_comp[16*column +: 16] * gain;

            always @(posedge clk) begin
                comp_scaled[18*column +: 18] <= comp_product[23:6];
                plain_sad[16*column +: 16] <= column_sad_plain[16*column +: 16];
            end
        end
    endgenerate

    // Block sums are held for the whole pass and picked by the winning
    // index at the end, instead of riding along the minimum tree. Passes
    // are 16 rows long, so the hold outlives its pass in the pipeline.
    always @(posedge clk) begin
        if (column_valid) begin
            block_hold <= column_block_sum;
        end
    end

    always @(posedge clk) begin
        tag_scaled <= column_tag;
    end

    // ------------------------------------------------------------------
    // Station 8: candidate costs
    // ------------------------------------------------------------------

    reg [17*COLUMNS-1:0] plain_cost;
    reg [19*COLUMNS-1:0] comp_cost;
    reg                  valid_cost;
    reg [TAG_WIDTH-1:0]  tag_cost;

    generate
        for (column = 0; column < COLUMNS; column = column + 1) begin : costs
            always @(posedge clk) begin
                plain_cost[17*column +: 17] <= {1'b0, plain_sad[16*column +: 16]} + {4'd0, vector_cost[13*column +: 13]};
                comp_cost[19*column +: 19] <= {1'b0, comp_scaled[18*column +: 18]} + {6'd0, vector_cost[13*column +: 13]};
            end
        end
    endgenerate

    always @(posedge clk) begin
        tag_cost <= tag_scaled;
    end

    // ------------------------------------------------------------------
    // Station 9: minimum of each group of four columns
    // ------------------------------------------------------------------

    reg [17*GROUPS-1:0] plain_group_cost;
    reg [2*GROUPS-1:0]  plain_group_index;
    reg [19*GROUPS-1:0] comp_group_cost;
    reg [2*GROUPS-1:0]  comp_group_index;
    reg                 valid_group;
    reg [TAG_WIDTH-1:0] tag_group;

    generate
        for (group = 0; group < GROUPS; group = group + 1) begin : group_trees
            wire [22:0] plain_entry0 = {2'd0, plain_cost[17*(4*group) +: 17], 4'd0};
            wire [22:0] plain_entry1 = {2'd0, plain_cost[17*(4*group+1) +: 17], 4'd1};
            wire [22:0] plain_entry2 = {2'd0, plain_cost[17*(4*group+2) +: 17], 4'd2};
            wire [22:0] plain_entry3 = {2'd0, plain_cost[17*(4*group+3) +: 17], 4'd3};
            wire [22:0] plain_low = lower_entry(plain_entry0, plain_entry1);
            wire [22:0] plain_high = lower_entry(plain_entry2, plain_entry3);
            wire [22:0] plain_min = lower_entry(plain_low, plain_high);

            wire [22:0] comp_entry0 = {comp_cost[19*(4*group) +: 19], 4'd0};
            wire [22:0] comp_entry1 = {comp_cost[19*(4*group+1) +: 19], 4'd1};
            wire [22:0] comp_entry2 = {comp_cost[19*(4*group+2) +: 19], 4'd2};
            wire [22:0] comp_entry3 = {comp_cost[19*(4*group+3) +: 19], 4'd3};
            wire [22:0] comp_low = lower_entry(comp_entry0, comp_entry1);
            wire [22:0] comp_high = lower_entry(comp_entry2, comp_entry3);
            wire [22:0] comp_min = lower_entry(comp_low, comp_high);

            always @(posedge clk) begin
                plain_group_cost[17*group +: 17] <= plain_min[20:4];
                plain_group_index[2*group +: 2] <= plain_min[1:0];
                comp_group_cost[19*group +: 19] <= comp_min[22:4];
                comp_group_index[2*group +: 2] <= comp_min[1:0];
            end
        end
    endgenerate

    always @(posedge clk) begin
        tag_group <= tag_cost;
    end

    // ------------------------------------------------------------------
    // Station 10: minimum over the groups
    // ------------------------------------------------------------------

    wire [23*GROUPS-1:0] plain_group_entry;
    wire [23*GROUPS-1:0] comp_group_entry;
    wire [22:0]          plain_pass_min;
    wire [22:0]          comp_pass_min;

    generate
        for (group = 0; group < GROUPS; group = group + 1) begin : group_entries
            wire [1:0] group_number = group;

            assign plain_group_entry[23*group +: 23] = {2'd0, plain_group_cost[17*group +: 17], group_number, plain_group_index[2*group +: 2]};
            assign comp_group_entry[23*group +: 23] = {comp_group_cost[19*group +: 19], group_number, comp_group_index[2*group +: 2]};
        end
        if (GROUPS == 4) begin : four_groups
            wire [22:0] plain_low = lower_entry(plain_group_entry[22:0], plain_group_entry[45:23]);
            wire [22:0] plain_high = lower_entry(plain_group_entry[68:46], plain_group_entry[91:69]);
            wire [22:0] comp_low = lower_entry(comp_group_entry[22:0], comp_group_entry[45:23]);
            wire [22:0] comp_high = lower_entry(comp_group_entry[68:46], comp_group_entry[91:69]);

            assign plain_pass_min = lower_entry(plain_low, plain_high);
            assign comp_pass_min = lower_entry(comp_low, comp_high);
        end else begin : two_groups
            assign plain_pass_min = lower_entry(plain_group_entry[22:0], plain_group_entry[45:23]);
            assign comp_pass_min = lower_entry(comp_group_entry[22:0], comp_group_entry[45:23]);
        end
    endgenerate

    reg [16:0]           plain_pass_cost;
    reg [INDEX_BITS-1:0] plain_pass_index;
    reg [18:0]           comp_pass_cost;
    reg [INDEX_BITS-1:0] comp_pass_index;
    reg                  valid_pass;
    reg [TAG_WIDTH-1:0]  tag_pass;

    always @(posedge clk) begin
        plain_pass_cost <= plain_pass_min[20:4];
        plain_pass_index <= plain_pass_min[INDEX_BITS-1:0];
        comp_pass_cost <= comp_pass_min[22:4];
        comp_pass_index <= comp_pass_min[INDEX_BITS-1:0];
        tag_pass <= tag_group;
    end

    // ------------------------------------------------------------------
    // Station 11: best registers
    // ------------------------------------------------------------------

    reg [16:0] best_plain_value;
    reg [18:0] best_comp_value;

    wire       restart = tag_pass[9];
    wire       last_pass = valid_pass & tag_pass[10];
    wire [5:0] pass_offset = {3'd0, tag_pass[3:1]} << INDEX_BITS;
    wire [5:0] plain_pass_dx = (pass_offset | {{(6-INDEX_BITS){1'b0}}, plain_pass_index}) ^ 6'b100000;
    wire [5:0] comp_pass_dx = (pass_offset | {{(6-INDEX_BITS){1'b0}}, comp_pass_index}) ^ 6'b100000;
    wire [4:0] pass_dy = {~tag_pass[8], tag_pass[7:4]};

    wire        plain_wins = restart | (plain_pass_cost < best_plain_value);
    wire        comp_wins = restart | (comp_pass_cost < best_comp_value);
    wire [16:0] plain_next = plain_wins ? plain_pass_cost : best_plain_value;
    wire [18:0] comp_next = comp_wins ? comp_pass_cost : best_comp_value;
    wire        chosen_next = comp_next < {2'd0, plain_next};

    always @(posedge clk) begin
        if (valid_pass && plain_wins) begin
            best_plain_value <= plain_pass_cost;
            best_plain_dx <= plain_pass_dx;
            best_plain_dy <= pass_dy;
        end
        if (valid_pass && comp_wins) begin
            best_comp_value <= comp_pass_cost;
            best_comp_dx <= comp_pass_dx;
            best_comp_dy <= pass_dy;
            best_comp_block_sum <= block_hold[16*comp_pass_index +: 16];
        end
        if (valid_pass) begin
            chosen_compensated <= chosen_next;
            done_reference <= tag_pass[0];
        end
    end

    always @* begin
        best_plain_cost = {3'd0, best_plain_value};
        best_comp_cost = {1'd0, best_comp_value};
    end

    // ------------------------------------------------------------------
    // Pass valid and predictors
    // ------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            valid_scaled <= 1'b0;
            valid_cost <= 1'b0;
            valid_group <= 1'b0;
            valid_pass <= 1'b0;
            best_update <= 1'b0;
            reference_done <= 1'b0;
        end else begin
            valid_scaled <= column_valid;
            valid_cost <= valid_scaled;
            valid_group <= valid_cost;
            valid_pass <= valid_group;
            best_update <= valid_pass;
            reference_done <= last_pass;
        end
    end

    // The chosen vector is taken from the next-state values, so the
    // predictor is written with the last best update and the array clock
    // may stop right after it.
    wire [5:0] plain_dx_next = plain_wins ? plain_pass_dx : best_plain_dx;
    wire [4:0] plain_dy_next = plain_wins ? pass_dy : best_plain_dy;
    wire [5:0] comp_dx_next = comp_wins ? comp_pass_dx : best_comp_dx;
    wire [4:0] comp_dy_next = comp_wins ? pass_dy : best_comp_dy;
    wire [5:0] chosen_dx = chosen_next ? comp_dx_next : plain_dx_next;
    wire [4:0] chosen_dy = chosen_next ? comp_dy_next : plain_dy_next;

    always @(posedge clk) begin
        if (reset) begin
            predictor0_x <= 6'd0;
            predictor0_y <= 5'd0;
            predictor1_x <= 6'd0;
            predictor1_y <= 5'd0;
        end else if (last_pass && !tag_pass[0]) begin
            predictor0_x <= chosen_dx;
            predictor0_y <= chosen_dy;
        end else if (last_pass && tag_pass[0]) begin
            predictor1_x <= chosen_dx;
            predictor1_y <= chosen_dy;
        end
    end

    // ------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------

    // Group field against the column count
    always @(posedge clk) begin
        if (!reset && column_valid) begin
            assert ({29'd0, column_tag[3:1]} < GROUP_COUNT);
        end
    end

endmodule
