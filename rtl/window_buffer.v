// ----------------------------------------------------------------------
// window_buffer.v
// Six stripe slots of the search window
// ----------------------------------------------------------------------

module window_buffer (
    input  wire         clk,
    input  wire         reset,

    // Stripe loading
    input  wire         load_valid,
    input  wire [2:0]   load_slot,
    input  wire [6:0]   load_word,
    input  wire [127:0] load_data,

    // Statistics read-back
    input  wire         readback_start,
    input  wire [2:0]   readback_slot,
    output wire         readback_busy,
    output reg          stats_valid,
    output wire [63:0]  stats_word,

    // Search read
    input  wire         search_read,
    input  wire [2:0]   search_slot,
    input  wire [6:0]   search_word,
    output wire [255:0] window_row
);

    genvar slot;
    integer select_lane;
    integer sum_lane;
    integer pick_lane;
    integer mad_lane;
    integer half_lane;

    // ------------------------------------------------------------------
    // Read-back sequence
    // ------------------------------------------------------------------

    reg        readback_active;
    reg [4:0]  readback_count;
    reg [2:0]  readback_slot_held;
    wire [6:0] readback_word = {readback_count[4], 1'b0, ~readback_count[4], readback_count[3:0]};
    wire       readback_last = readback_count == 5'd31;

    always @(posedge clk) begin
        if (reset) begin
            readback_active <= 1'b0;
            readback_count  <= 5'd0;
        end else if (readback_start) begin
            readback_active <= 1'b1;
            readback_count  <= 5'd0;
        end else if (readback_active) begin
            readback_active <= ~readback_last;
            readback_count  <= readback_count + 5'd1;
        end
    end

    always @(posedge clk) begin
        if (readback_start) begin
            readback_slot_held <= readback_slot;
        end
    end

    // ------------------------------------------------------------------
    // Slot port registers
    // ------------------------------------------------------------------

    // Every macro pin comes straight from a register, because the macro's
    // input setup leaves no room for a mux after the address register.
    reg [5:0]   slot_enable;
    reg [5:0]   slot_write;
    reg [6:0]   slot_address [0:5];
    reg [127:0] write_data;
    reg [5:0]   first_select;
    reg [5:0]   first_select_late;

    wire [63:0] west_read_data [0:5];
    wire [63:0] east_read_data [0:5];

    // The beat is captured in every cycle, so load_valid reaches only the
    // enables. Nothing reads the register after a cycle without a beat.
    always @(posedge clk) begin
        write_data <= load_data;
    end

    generate
        for (slot = 0; slot < 6; slot = slot + 1) begin : gen_slot
            wire loading     = load_valid & (load_slot == slot);
            wire reading     = readback_active & (readback_slot_held == slot);
            wire first_hit   = search_read & (search_slot == slot);
            wire second_hit  = search_read & (search_slot == (slot + 5) % 6);

            always @(posedge clk) begin
                if (reset) begin
                    slot_enable[slot]        <= 1'b0;
                    slot_write[slot]         <= 1'b0;
                    first_select[slot]       <= 1'b0;
                    first_select_late[slot]  <= 1'b0;
                end else begin
                    slot_enable[slot]        <= loading | reading | first_hit | second_hit;
                    slot_write[slot]         <= loading;
                    first_select[slot]       <= first_hit;
                    first_select_late[slot]  <= first_select[slot];
                end
            end

            // The loading slot is never read, so the load address needs no
            // priority and load_valid stays off the address mux.
            always @(posedge clk) begin
                if (reading) begin
                    slot_address[slot] <= readback_word;
                end else if (first_hit | second_hit) begin
                    slot_address[slot] <= search_word;
                end else begin
                    slot_address[slot] <= load_word;
                end
            end

            sram_128x64 u_sram_west (
                .clk        (clk),
                .enable     (slot_enable[slot]),
                .write      (slot_write[slot]),
                .address    (slot_address[slot]),
                .write_data (write_data[63:0]),
                .read_data  (west_read_data[slot])
            );

            sram_128x64 u_sram_east (
                .clk        (clk),
                .enable     (slot_enable[slot]),
                .write      (slot_write[slot]),
                .address    (slot_address[slot]),
                .write_data (write_data[127:64]),
                .read_data  (east_read_data[slot])
            );
        end
    endgenerate

    // ------------------------------------------------------------------
    // Stripe select
    // ------------------------------------------------------------------

    // The east stripe of the pair is the slot after the west one.
    wire [5:0]  second_select_late = {first_select_late[4:0], first_select_late[5]};
    reg [127:0] first_row;
    reg [127:0] second_row;

    always @(*) begin
        first_row  = 128'd0;
        second_row = 128'd0;
        for (select_lane = 0; select_lane < 6; select_lane = select_lane + 1) begin
            first_row  = first_row  | ({128{first_select_late[select_lane]}}  & {east_read_data[select_lane], west_read_data[select_lane]});
            second_row = second_row | ({128{second_select_late[select_lane]}} & {east_read_data[select_lane], west_read_data[select_lane]});
        end
    end

    assign window_row = {second_row, first_row};

    // ------------------------------------------------------------------
    // Stripe DC while loading
    // ------------------------------------------------------------------

    reg        loaded_valid;
    reg [6:0]  loaded_word;
    reg [11:0] loaded_sum;
    reg        sum_valid;
    reg        sum_reference;
    reg        sum_first;
    reg [15:0] load_dc [0:1];

    wire loaded_in_block = (loaded_word[6:4] == 3'd1) | (loaded_word[6:4] == 3'd4);

    always @(posedge clk) begin
        if (reset) begin
            loaded_valid <= 1'b0;
            sum_valid    <= 1'b0;
        end else begin
            loaded_valid <= load_valid;
            sum_valid    <= loaded_valid & loaded_in_block;
        end
    end

    always @(posedge clk) begin
        loaded_word <= load_word;
    end

    always @(*) begin
        loaded_sum = 12'd0;
        for (sum_lane = 0; sum_lane < 16; sum_lane = sum_lane + 1) begin
            loaded_sum = loaded_sum + {4'd0, write_data[8 * sum_lane +: 8]};
        end
    end

    reg [11:0] row_sum;

    always @(posedge clk) begin
        if (loaded_valid) begin
            row_sum       <= loaded_sum;
            sum_reference <= loaded_word[6];
            sum_first     <= loaded_word[3:0] == 4'd0;
        end
    end

    always @(posedge clk) begin
        if (sum_valid) begin
            if (sum_first) begin
                load_dc[sum_reference] <= {4'd0, row_sum};
            end else begin
                load_dc[sum_reference] <= load_dc[sum_reference] + {4'd0, row_sum};
            end
        end
    end

    // ------------------------------------------------------------------
    // Stripe MAD by read-back
    // ------------------------------------------------------------------

    reg [15:0]  block_dc [0:1];
    reg [3:0]   readback_valid;
    reg [3:0]   readback_reference;
    reg [3:0]   readback_first;
    reg [3:0]   readback_end;
    reg [127:0] readback_pick;
    reg [127:0] pick_deviation;
    reg [127:0] row_deviation;
    reg [10:0]  deviation_low;
    reg [10:0]  deviation_high;
    reg [10:0]  row_deviation_low;
    reg [10:0]  row_deviation_high;
    reg [15:0]  block_mad [0:1];

    reg [7:0]   mean_0;
    reg [7:0]   mean_1;

    always @(posedge clk) begin
        if (readback_start) begin
            block_dc[0] <= load_dc[0];
            block_dc[1] <= load_dc[1];
            mean_0      <= load_dc[0][15:8] + {7'd0, load_dc[0][7]};
            mean_1      <= load_dc[1][15:8] + {7'd0, load_dc[1][7]};
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            readback_valid <= 4'd0;
            stats_valid    <= 1'b0;
        end else begin
            readback_valid <= {readback_valid[2:0], readback_active};
            stats_valid    <= readback_valid[3] & readback_end[3];
        end
    end

    always @(posedge clk) begin
        readback_reference <= {readback_reference[2:0], readback_count[4]};
        readback_first     <= {readback_first[2:0], readback_count[3:0] == 4'd0};
        readback_end       <= {readback_end[2:0], readback_last};
    end

    always @(*) begin
        readback_pick = 128'd0;
        for (pick_lane = 0; pick_lane < 6; pick_lane = pick_lane + 1) begin
            readback_pick = readback_pick
                          | ({128{readback_slot_held == pick_lane[2:0]}} & {east_read_data[pick_lane], west_read_data[pick_lane]});
        end
    end

    // The absolute differences are taken straight after the stripe select
    // and registered, and each half of the row is then summed on its own.
    // The halves meet in the accumulator.
    wire [7:0] pick_mean = readback_reference[1] ? mean_1 : mean_0;

    always @(*) begin
        for (mad_lane = 0; mad_lane < 16; mad_lane = mad_lane + 1) begin
            if (readback_pick[8 * mad_lane +: 8] > pick_mean) begin
                pick_deviation[8 * mad_lane +: 8] = readback_pick[8 * mad_lane +: 8] - pick_mean;
            end else begin
                pick_deviation[8 * mad_lane +: 8] = pick_mean - readback_pick[8 * mad_lane +: 8];
            end
        end
    end

    always @(posedge clk) begin
        if (readback_valid[1]) begin
            row_deviation <= pick_deviation;
        end
    end

    always @(*) begin
        deviation_low  = 11'd0;
        deviation_high = 11'd0;
        for (half_lane = 0; half_lane < 8; half_lane = half_lane + 1) begin
            deviation_low  = deviation_low + {3'd0, row_deviation[8 * half_lane +: 8]};
            deviation_high = deviation_high + {3'd0, row_deviation[64 + 8 * half_lane +: 8]};
        end
    end

    always @(posedge clk) begin
        if (readback_valid[2]) begin
            row_deviation_low  <= deviation_low;
            row_deviation_high <= deviation_high;
        end
    end

    always @(posedge clk) begin
        if (readback_valid[3]) begin
            if (readback_first[3]) begin
                block_mad[readback_reference[3]] <= {5'd0, row_deviation_low} + {5'd0, row_deviation_high};
            end else begin
                block_mad[readback_reference[3]] <= block_mad[readback_reference[3]]
                                                  + {5'd0, row_deviation_low} + {5'd0, row_deviation_high};
            end
        end
    end

    assign stats_word    = {block_mad[1], block_dc[1], block_mad[0], block_dc[0]};
    assign readback_busy = readback_active | (|readback_valid) | stats_valid;

endmodule
