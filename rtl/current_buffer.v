// ----------------------------------------------------------------------
// current_buffer.v
// Ping-pong current block banks with compensation
// ----------------------------------------------------------------------

module current_buffer (
    input  wire         clk,
    input  wire         reset,

    // Block loading into the idle bank
    input  wire         load_valid,
    input  wire [3:0]   load_row,
    input  wire [127:0] load_data,

    // Compensation of the idle bank
    input  wire         restart,
    input  wire         compensate_allow_0,
    input  wire         compensate_allow_1,
    input  wire [8:0]   offset_0,
    input  wire [8:0]   offset_1,
    input  wire [10:0]  inverse_0,
    input  wire [10:0]  inverse_1,
    output wire         compensate_done,
    output wire         compensate_busy,

    // Search read of the live bank
    input  wire         search_read,
    input  wire         search_reference,
    input  wire [3:0]   search_row,
    output wire [127:0] current_plain,
    output wire [127:0] current_comp,

    // Bank swap and block statistics
    input  wire         swap,
    output reg  [15:0]  current_dc,
    output reg  [15:0]  current_mad
);

    integer sum_lane;
    integer mad_lane;
    integer lane;

    reg live_bank;

    always @(posedge clk) begin
        if (reset) begin
            live_bank <= 1'b0;
        end else if (swap) begin
            live_bank <= ~live_bank;
        end
    end

    // ------------------------------------------------------------------
    // Compensation sequence
    // ------------------------------------------------------------------

    // A row moves through read, capture, difference, product, rounding and
    // write, taking the low eight pixels and then the high eight through
    // the same eight multipliers.
    reg [5:0] next_row;
    reg [6:0] stage_valid;
    reg [4:0] stage_row [0:6];

    wire row_allowed = next_row[4] ? compensate_allow_1 : compensate_allow_0;
    wire write_due   = stage_valid[6];
    wire issue       = ~next_row[5] & row_allowed & ~stage_valid[0] & ~write_due;

    always @(posedge clk) begin
        if (reset | swap | restart) begin
            next_row <= 6'd0;
        end else if (issue) begin
            next_row <= next_row + 6'd1;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            stage_valid <= 7'd0;
        end else begin
            stage_valid <= {stage_valid[5:0], issue};
        end
    end

    always @(posedge clk) begin
        stage_row[0] <= next_row[4:0];
        for (lane = 1; lane < 7; lane = lane + 1) begin
            stage_row[lane] <= stage_row[lane - 1];
        end
    end

    assign compensate_done = next_row[5] & ~(|stage_valid);
    assign compensate_busy = |stage_valid;

    // ------------------------------------------------------------------
    // Bank port registers
    // ------------------------------------------------------------------

    reg [1:0]   bank_enable;
    reg [1:0]   bank_write;
    reg [5:0]   bank_address [0:1];
    reg [255:0] write_data;

    wire [255:0] bank_read_data [0:1];
    wire [255:0] compensated_word;

    always @(posedge clk) begin
        if (reset) begin
            bank_enable <= 2'b00;
            bank_write  <= 2'b00;
        end else begin
            bank_enable[live_bank]  <= search_read;
            bank_write[live_bank]   <= 1'b0;
            bank_enable[~live_bank] <= load_valid | issue | write_due;
            bank_write[~live_bank]  <= load_valid | write_due;
        end
    end

    always @(posedge clk) begin
        bank_address[live_bank] <= {1'b0, search_reference, search_row};
        if (load_valid) begin
            bank_address[~live_bank] <= {2'b00, load_row};
        end else if (write_due) begin
            bank_address[~live_bank] <= {1'b0, stage_row[6]};
        end else begin
            bank_address[~live_bank] <= {2'b00, next_row[3:0]};
        end
    end

    always @(posedge clk) begin
        if (load_valid) begin
            write_data <= {128'd0, load_data};
        end else if (write_due) begin
            write_data <= compensated_word;
        end
    end

    sram_64x256 u_bank0 (
        .clk        (clk),
        .enable     (bank_enable[0]),
        .write      (bank_write[0]),
        .address    (bank_address[0]),
        .write_data (write_data),
        .read_data  (bank_read_data[0])
    );

    sram_64x256 u_bank1 (
        .clk        (clk),
        .enable     (bank_enable[1]),
        .write      (bank_write[1]),
        .address    (bank_address[1]),
        .write_data (write_data),
        .read_data  (bank_read_data[1])
    );

    wire [255:0] live_read_data = live_bank ? bank_read_data[1] : bank_read_data[0];
    wire [127:0] idle_plain     = live_bank ? bank_read_data[0][127:0] : bank_read_data[1][127:0];

    assign current_plain = live_read_data[127:0];
    assign current_comp  = live_read_data[255:128];

    // ------------------------------------------------------------------
    // Compensation datapath
    // ------------------------------------------------------------------

    reg [127:0]       plain_row;
    reg [127:0]       plain_held;
    reg [127:0]       plain_write;
    reg [10:0]        difference_inverse;
    reg [7:0]         below_offset;
    reg [8:0]         difference [0:7];
    reg [7:0]         product_below;
    reg [19:0]        product [0:7];
    reg [63:0]        rounded;
    reg [63:0]        rounded_low;

    always @(posedge clk) begin
        if (stage_valid[1]) begin
            plain_row <= idle_plain;
        end
        if (stage_valid[3]) begin
            plain_held <= plain_row;
        end
        if (stage_valid[5]) begin
            plain_write <= plain_held;
            rounded_low <= rounded;
        end
    end

    wire [63:0] plain_half = stage_valid[2] ? plain_row[63:0] : plain_row[127:64];
    wire        half_reference = stage_valid[2] ? stage_row[2][4] : stage_row[3][4];
    wire [8:0]  half_offset = half_reference ? offset_1 : offset_0;
    wire [10:0] half_inverse = half_reference ? inverse_1 : inverse_0;

    // A pixel below the offset always rounds to 0, because the product
    // is then at most -64. Only the non-negative difference is multiplied.
    reg [9:0]  signed_difference [0:7];
    reg [19:0] rounding [0:7];

    always @(*) begin
        for (lane = 0; lane < 8; lane = lane + 1) begin
            signed_difference[lane] = {2'b00, plain_half[8 * lane +: 8]} - {half_offset[8], half_offset};
        end
    end

    always @(posedge clk) begin
        difference_inverse <= half_inverse;
        product_below      <= below_offset;
        for (lane = 0; lane < 8; lane = lane + 1) begin
            below_offset[lane] <= signed_difference[lane][9];
            difference[lane]   <= signed_difference[lane][8:0];
            product[lane]      <= difference[lane] * difference_inverse;
        end
    end

    always @(*) begin
        for (lane = 0; lane < 8; lane = lane + 1) begin
            rounding[lane] = product[lane] + 20'd128;
        end
    end

    always @(posedge clk) begin
        for (lane = 0; lane < 8; lane = lane + 1) begin
            if (product_below[lane]) begin
                rounded[8 * lane +: 8] <= 8'd0;
            end else if (rounding[lane][19:16] != 4'd0) begin
                rounded[8 * lane +: 8] <= 8'd255;
            end else begin
                rounded[8 * lane +: 8] <= rounding[lane][15:8];
            end
        end
    end

    assign compensated_word = {rounded, rounded_low, plain_write};

    // ------------------------------------------------------------------
    // Block DC while loading
    // ------------------------------------------------------------------

    reg         loaded_valid;
    reg         loaded_first;
    reg [9:0]   loaded_sum [0:3];
    reg [9:0]   row_sum [0:3];
    reg         sum_valid;
    reg         sum_first;
    reg [15:0]  idle_dc;

    always @(posedge clk) begin
        if (reset) begin
            loaded_valid <= 1'b0;
            sum_valid    <= 1'b0;
        end else begin
            loaded_valid <= load_valid;
            sum_valid    <= loaded_valid;
        end
    end

    always @(posedge clk) begin
        if (load_valid) begin
            loaded_first <= load_row == 4'd0;
        end
    end

    // A 16-pixel sum misses the clock at SS, so the row is summed in
    // quarters and the quarters join the running DC in the next cycle.
    always @(*) begin
        for (sum_lane = 0; sum_lane < 4; sum_lane = sum_lane + 1) begin
            loaded_sum[sum_lane] = {2'd0, write_data[32 * sum_lane +: 8]}
                                 + {2'd0, write_data[32 * sum_lane + 8 +: 8]}
                                 + {2'd0, write_data[32 * sum_lane + 16 +: 8]}
                                 + {2'd0, write_data[32 * sum_lane + 24 +: 8]};
        end
    end

    always @(posedge clk) begin
        if (loaded_valid) begin
            row_sum[0] <= loaded_sum[0];
            row_sum[1] <= loaded_sum[1];
            row_sum[2] <= loaded_sum[2];
            row_sum[3] <= loaded_sum[3];
            sum_first  <= loaded_first;
        end
    end

    wire [15:0] dc_base = sum_first ? 16'd0 : idle_dc;

    always @(posedge clk) begin
        if (sum_valid) begin
            idle_dc <= dc_base + {6'd0, row_sum[0]} + {6'd0, row_sum[1]}
                               + {6'd0, row_sum[2]} + {6'd0, row_sum[3]};
        end
    end

    // ------------------------------------------------------------------
    // Block MAD during the reference 0 read-back
    // ------------------------------------------------------------------

    // The mean is registered to keep its adder off the deviation path. It
    // is ready one edge after the block's DC, well before the first row
    // comes back from the bank.
    reg [7:0] idle_mean;

    always @(posedge clk) begin
        idle_mean <= idle_dc[15:8] + {7'd0, idle_dc[7]};
    end

    reg [10:0] deviation_sum;
    reg [10:0] half_deviation;
    reg        deviation_valid;
    reg        deviation_first;
    reg [15:0] idle_mad;

    // The row's deviation is summed in halves over the two cycles that the
    // row register holds it, which halves the adder tree.
    always @(*) begin
        deviation_sum = 11'd0;
        for (mad_lane = 0; mad_lane < 8; mad_lane = mad_lane + 1) begin
            if (plain_half[8 * mad_lane +: 8] > idle_mean) begin
                deviation_sum = deviation_sum + {3'd0, plain_half[8 * mad_lane +: 8] - idle_mean};
            end else begin
                deviation_sum = deviation_sum + {3'd0, idle_mean - plain_half[8 * mad_lane +: 8]};
            end
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            deviation_valid <= 1'b0;
        end else begin
            deviation_valid <= (stage_valid[2] | stage_valid[3]) & ~half_reference;
        end
    end

    always @(posedge clk) begin
        half_deviation  <= deviation_sum;
        deviation_first <= stage_valid[2] & (stage_row[2][3:0] == 4'd0);
    end

    always @(posedge clk) begin
        if (deviation_valid) begin
            idle_mad <= deviation_first ? {5'd0, half_deviation} : idle_mad + {5'd0, half_deviation};
        end
    end

    // ------------------------------------------------------------------
    // Statistics of the live block
    // ------------------------------------------------------------------

    always @(posedge clk) begin
        if (swap) begin
            current_dc  <= idle_dc;
            current_mad <= idle_mad;
        end
    end

endmodule
