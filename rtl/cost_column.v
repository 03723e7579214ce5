// ----------------------------------------------------------------------
// cost_column.v
// One candidate column of the cost array
// ----------------------------------------------------------------------

module cost_column (
    input  wire         clk,
    input  wire         row_first,
    input  wire [127:0] window_pixels,
    input  wire [127:0] current_plain,
    input  wire [127:0] current_comp,
    input  wire [11:0]  row_sum,
    output reg  [15:0]  sad_plain,
    output reg  [15:0]  sad_comp,
    output reg  [15:0]  block_sum
);

    genvar lane;
    genvar pair;

    // ------------------------------------------------------------------
    // Lane differences
    // ------------------------------------------------------------------

    // Each lane gives its absolute difference less a carry bit, and the
    // carry apart. The carries enter the adder tree and the accumulators as
    // carry inputs, which saves an incrementer in every lane.
    wire [127:0] plain_ones;
    wire [15:0]  plain_carry;
    wire [127:0] comp_ones;
    wire [15:0]  comp_carry;

    generate
        for (lane = 0; lane < 16; lane = lane + 1) begin : lanes
            wire [7:0] window_pixel = window_pixels[8*lane +: 8];
            wire [8:0] plain_diff = {1'b0, window_pixel} + {1'b0, ~current_plain[8*lane +: 8]};
            wire [8:0] comp_diff = {1'b0, window_pixel} + {1'b0, ~current_comp[8*lane +: 8]};

            assign plain_ones[8*lane +: 8] = plain_diff[7:0] ^ {8{~plain_diff[8]}};
            assign plain_carry[lane] = plain_diff[8];
            assign comp_ones[8*lane +: 8] = comp_diff[7:0] ^ {8{~comp_diff[8]}};
            assign comp_carry[lane] = comp_diff[8];
        end
    endgenerate

    // ------------------------------------------------------------------
    // Station 4: first adder level
    // ------------------------------------------------------------------

    reg [71:0] plain_pair;
    reg [7:0]  plain_pair_carry;
    reg [71:0] comp_pair;
    reg [7:0]  comp_pair_carry;
    reg        first_pair;

    generate
        for (pair = 0; pair < 8; pair = pair + 1) begin : pairs
            always @(posedge clk) begin
                plain_pair[9*pair +: 9] <= plain_ones[16*pair +: 8] + plain_ones[16*pair+8 +: 8] + plain_carry[2*pair];
                plain_pair_carry[pair] <= plain_carry[2*pair+1];
                comp_pair[9*pair +: 9] <= comp_ones[16*pair +: 8] + comp_ones[16*pair+8 +: 8] + comp_carry[2*pair];
                comp_pair_carry[pair] <= comp_carry[2*pair+1];
            end
        end
    endgenerate

    always @(posedge clk) begin
        first_pair <= row_first;
    end

    // ------------------------------------------------------------------
    // Station 5: rest of the tree
    // ------------------------------------------------------------------

    wire [39:0] plain_quad;
    wire [39:0] comp_quad;
    wire [21:0] plain_half;
    wire [21:0] comp_half;

    generate
        for (pair = 0; pair < 4; pair = pair + 1) begin : quads
            assign plain_quad[10*pair +: 10] = plain_pair[18*pair +: 9] + plain_pair[18*pair+9 +: 9] + plain_pair_carry[pair];
            assign comp_quad[10*pair +: 10] = comp_pair[18*pair +: 9] + comp_pair[18*pair+9 +: 9] + comp_pair_carry[pair];
        end
        for (pair = 0; pair < 2; pair = pair + 1) begin : halves
            assign plain_half[11*pair +: 11] = plain_quad[20*pair +: 10] + plain_quad[20*pair+10 +: 10] + plain_pair_carry[4+pair];
            assign comp_half[11*pair +: 11] = comp_quad[20*pair +: 10] + comp_quad[20*pair+10 +: 10] + comp_pair_carry[4+pair];
        end
    endgenerate

    reg [11:0] plain_row;
    reg        plain_row_carry;
    reg [11:0] comp_row;
    reg        comp_row_carry;
    reg        first_row;
    reg [11:0] block_row;

    always @(posedge clk) begin
        plain_row <= plain_half[10:0] + plain_half[21:11] + plain_pair_carry[6];
        plain_row_carry <= plain_pair_carry[7];
        comp_row <= comp_half[10:0] + comp_half[21:11] + comp_pair_carry[6];
        comp_row_carry <= comp_pair_carry[7];
        first_row <= first_pair;
        block_row <= row_sum;
    end

    // ------------------------------------------------------------------
    // Station 6: pass accumulators
    // ------------------------------------------------------------------

    wire [15:0] plain_base = first_row ? 16'd0 : sad_plain;
    wire [15:0] comp_base = first_row ? 16'd0 : sad_comp;
    wire [15:0] block_base = first_row ? 16'd0 : block_sum;

    always @(posedge clk) begin
        sad_plain <= plain_base + {4'd0, plain_row} + {15'd0, plain_row_carry};
        sad_comp <= comp_base + {4'd0, comp_row} + {15'd0, comp_row_carry};
        block_sum <= block_base + {4'd0, block_row};
    end

endmodule
