// ----------------------------------------------------------------------
// cost_array.v
// Candidate columns with shared row distribution
// ----------------------------------------------------------------------

module cost_array #(
    parameter COLUMNS   = 16,
    parameter TAG_WIDTH = 12
) (
    input  wire                  clk,
    input  wire                  reset,
    input  wire                  row_valid,
    input  wire                  row_first,
    input  wire                  row_last,
    input  wire [3:0]            pixel_base,
    input  wire [255:0]          window_row,
    input  wire [127:0]          current_plain,
    input  wire [127:0]          current_comp,
    input  wire [TAG_WIDTH-1:0]  row_tag,
    output reg                   column_valid,
    output wire [COLUMNS*16-1:0] column_sad_plain,
    output wire [COLUMNS*16-1:0] column_sad_comp,
    output wire [COLUMNS*16-1:0] column_block_sum,
    output wire [TAG_WIDTH-1:0]  column_tag
);

    localparam GROUPS = COLUMNS / 4;
    localparam COPY_BITS = 8 * 19;

    // The pixel base is a multiple of COLUMNS, so only its upper bits can
    // be set. Masking the others keeps the shifter to the stages in use.
    localparam [31:0] BASE_MASK = ~(COLUMNS - 1);

    genvar column;
    genvar group;

    // ------------------------------------------------------------------
    // Station 3: distribution
    // ------------------------------------------------------------------

    wire [3:0]   base = pixel_base & BASE_MASK[3:0];
    wire [255:0] window_shifted = window_row >> {base, 3'b000};

    reg [COPY_BITS*GROUPS-1:0] window_copy;
    reg [127:0]                current_plain_row;
    reg [127:0]                current_comp_row;
    reg                        first_row;
    reg                        last_row;
    reg [TAG_WIDTH-1:0]        tag_hold;

    generate
        for (group = 0; group < GROUPS; group = group + 1) begin : copies
            always @(posedge clk) begin
                window_copy[COPY_BITS*group +: COPY_BITS] <= window_shifted[32*group +: COPY_BITS];
            end
        end
    endgenerate

    always @(posedge clk) begin
        current_plain_row <= current_plain;
        current_comp_row <= current_comp;
    end

    always @(posedge clk) begin
        if (reset) begin
            first_row <= 1'b0;
            last_row <= 1'b0;
        end else begin
            first_row <= row_valid & row_first;
            last_row <= row_valid & row_last;
        end
    end

    // The tag is held from the last row of a pass until the last row of the
    // next one, which covers its result cycle.
    always @(posedge clk) begin
        if (row_valid && row_last) begin
            tag_hold <= row_tag;
        end
    end

    assign column_tag = tag_hold;

    // ------------------------------------------------------------------
    // Station 4: row sums of the block
    // ------------------------------------------------------------------

    // Column c sums pixels c to c+15 of the shifted row. That is the suffix
    // sum of pixels 0 to 15 from c plus the prefix sum of the c pixels from
    // 16, both formed by Sklansky networks and shared by all columns.
    function [191:0] prefix_level;
        input [191:0] nodes;
        input integer level;
        integer index;
        integer partner;
        begin
            for (index = 0; index < 16; index = index + 1) begin
                partner = ((index >> (level + 1)) << (level + 1)) + (1 << level) - 1;
                if (((index >> level) & 1) == 1) begin
                    prefix_level[12*index +: 12] = nodes[12*index +: 12] + nodes[12*partner +: 12];
                end else begin
                    prefix_level[12*index +: 12] = nodes[12*index +: 12];
                end
            end
        end
    endfunction

    wire [8*(COLUMNS+15)-1:0] window_pixels;
    wire [191:0]              west_leaves;
    wire [191:0]              east_leaves;

    genvar pixel;
    generate
        for (pixel = 0; pixel < COLUMNS + 15; pixel = pixel + 1) begin : pixels
            localparam COPY = (pixel / 4 < GROUPS) ? pixel / 4 : GROUPS - 1;
            assign window_pixels[8*pixel +: 8] = window_copy[COPY_BITS*COPY + 8*(pixel-4*COPY) +: 8];
        end
        for (pixel = 0; pixel < 16; pixel = pixel + 1) begin : leaves
            assign west_leaves[12*pixel +: 12] = {4'd0, window_pixels[8*(15-pixel) +: 8]};
            if (pixel < COLUMNS - 1) begin : east
                assign east_leaves[12*pixel +: 12] = {4'd0, window_pixels[8*(16+pixel) +: 8]};
            end else begin : east_unused
                assign east_leaves[12*pixel +: 12] = 12'd0;
            end
        end
    endgenerate

    wire [191:0] west_level1 = prefix_level(west_leaves, 0);
    wire [191:0] west_level2 = prefix_level(west_level1, 1);
    wire [191:0] west_level3 = prefix_level(west_level2, 2);
    wire [191:0] west_sums = prefix_level(west_level3, 3);

    wire [191:0] east_level1 = prefix_level(east_leaves, 0);
    wire [191:0] east_level2 = prefix_level(east_level1, 1);
    wire [191:0] east_level3 = prefix_level(east_level2, 2);
    wire [191:0] east_sums = prefix_level(east_level3, 3);

    // Both halves are registered before the final add, because the sums
    // fan out from the west edge to every column.
    wire [191:0] west_held;
    wire [191:0] east_held;

    generate
        for (pixel = 0; pixel < 16; pixel = pixel + 1) begin : held
            localparam WIDTH = (pixel == 0) ? 8 : (pixel == 1) ? 9 : (pixel < 4) ? 10 : (pixel < 8) ? 11 : 12;

            if (pixel >= 16 - COLUMNS) begin : west
                reg [WIDTH-1:0] sum;
                always @(posedge clk) begin
                    sum <= west_sums[12*pixel +: WIDTH];
                end
                assign west_held[12*pixel +: WIDTH] = sum;
                if (WIDTH < 12) begin : pad
                    assign west_held[12*pixel+WIDTH +: 12-WIDTH] = {(12-WIDTH){1'b0}};
                end
            end else begin : west_unused
                assign west_held[12*pixel +: 12] = 12'd0;
            end

            if (pixel < COLUMNS - 1) begin : east
                reg [WIDTH-1:0] sum;
                always @(posedge clk) begin
                    sum <= east_sums[12*pixel +: WIDTH];
                end
                assign east_held[12*pixel +: WIDTH] = sum;
                if (WIDTH < 12) begin : pad
                    assign east_held[12*pixel+WIDTH +: 12-WIDTH] = {(12-WIDTH){1'b0}};
                end
            end else begin : east_unused
                assign east_held[12*pixel +: 12] = 12'd0;
            end
        end
    endgenerate

    // Final add, one per column
    wire [12*COLUMNS-1:0] row_sums;

    generate
        assign row_sums[11:0] = west_held[12*15 +: 12];
        for (column = 1; column < COLUMNS; column = column + 1) begin : sums
            assign row_sums[12*column +: 12] = west_held[12*(15-column) +: 12] + east_held[12*(column-1) +: 12];
        end
    endgenerate

    // ------------------------------------------------------------------
    // Columns
    // ------------------------------------------------------------------

    generate
        for (column = 0; column < COLUMNS; column = column + 1) begin : columns
            localparam GROUP = column / 4;
            localparam OFFSET = column - 4 * GROUP;

            cost_column u_column (
                .clk           (clk),
                .row_first     (first_row),
                .window_pixels (window_copy[COPY_BITS*GROUP + 8*OFFSET +: 128]),
                .current_plain (current_plain_row),
                .current_comp  (current_comp_row),
                .row_sum       (row_sums[12*column +: 12]),
                .sad_plain     (column_sad_plain[16*column +: 16]),
                .sad_comp      (column_sad_comp[16*column +: 16]),
                .block_sum     (column_block_sum[16*column +: 16])
            );
        end
    endgenerate

    // ------------------------------------------------------------------
    // Pass end
    // ------------------------------------------------------------------

    reg last_pair;
    reg last_sum;

    always @(posedge clk) begin
        if (reset) begin
            last_pair <= 1'b0;
            last_sum <= 1'b0;
            column_valid <= 1'b0;
        end else begin
            last_pair <= last_row;
            last_sum <= last_pair;
            column_valid <= last_sum;
        end
    end

endmodule
