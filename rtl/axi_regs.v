// ----------------------------------------------------------------------
// axi_regs.v
// AXI4-Lite registers, row command and statistics read
// ----------------------------------------------------------------------

module axi_regs #(
    parameter COLUMNS = 16
) (
    input  wire         axi_clk,
    input  wire         axi_reset_n,

    // AXI4-Lite slave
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

    // Core status
    input  wire         core_in_reset,
    input  wire         row_active,
    input  wire [7:0]   mb_index,
    input  wire [31:0]  mb_count,

    // Search parameters
    output wire [7:0]   lambda,
    output wire [7:0]   gain_seed0,
    output wire [8:0]   offset_seed0,
    output wire [7:0]   gain_seed1,
    output wire [8:0]   offset_seed1,

    // Row command buffer
    output wire         cmd_valid,
    output wire [8:0]   cmd_length,
    output wire         cmd_frame_start,
    input  wire         cmd_take,

    // Statistics read
    output wire         stats_request,
    output wire         stats_select,
    output wire [7:0]   stats_entry,
    input  wire         stats_ack,
    input  wire [63:0]  stats_data
);

    // ------------------------------------------------------------------
    // Map
    // ------------------------------------------------------------------

    localparam [1:0] OKAY   = 2'b00;
    localparam [1:0] SLVERR = 2'b10;
    localparam [1:0] DECERR = 2'b11;

    localparam [8:0] WORD_ID           = 9'd0;
    localparam [8:0] WORD_CONFIG       = 9'd1;
    localparam [8:0] WORD_STATUS       = 9'd2;
    localparam [8:0] WORD_ROW_CMD      = 9'd3;
    localparam [8:0] WORD_LAMBDA       = 9'd4;
    localparam [8:0] WORD_GAIN_SEED0   = 9'd5;
    localparam [8:0] WORD_OFFSET_SEED0 = 9'd6;
    localparam [8:0] WORD_GAIN_SEED1   = 9'd7;
    localparam [8:0] WORD_OFFSET_SEED1 = 9'd8;
    localparam [8:0] WORD_MB_COUNT     = 9'd9;

    localparam [31:0] ID_VALUE = 32'h494D_4501;

    // ------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------

    reg [7:0]  lambda_value;
    reg [7:0]  gain_seed0_value;
    reg [8:0]  offset_seed0_value;
    reg [7:0]  gain_seed1_value;
    reg [8:0]  offset_seed1_value;

    reg        command_valid;
    reg [8:0]  command_length;
    reg        command_frame_start;
    reg        take_copy;

    reg        write_ready;
    reg        write_response_valid;
    reg [1:0]  write_response;

    reg        read_valid;
    reg [31:0] read_data;
    reg [1:0]  read_response;
    reg        start_pending;
    reg        request;
    reg        request_select;
    reg [7:0]  request_entry;
    reg        request_half;

    // ------------------------------------------------------------------
    // Write decode
    // ------------------------------------------------------------------

    wire [1:0] write_region   = s_axi_awaddr[12:11];
    wire [8:0] write_word     = s_axi_awaddr[10:2];
    wire       write_in_regs  = (write_region == 2'b00) & (write_word <= WORD_MB_COUNT);
    wire       write_in_stats = (write_region == 2'b01) | (write_region == 2'b10);

    wire write_fire = write_ready & s_axi_awvalid & s_axi_wvalid;
    wire write_here = write_fire & write_in_regs;

    wire write_lambda        = write_here & (write_word == WORD_LAMBDA);
    wire write_gain_seed0    = write_here & (write_word == WORD_GAIN_SEED0);
    wire write_offset_seed0  = write_here & (write_word == WORD_OFFSET_SEED0);
    wire write_gain_seed1    = write_here & (write_word == WORD_GAIN_SEED1);
    wire write_offset_seed1  = write_here & (write_word == WORD_OFFSET_SEED1);
    wire write_row_command   = write_here & (write_word == WORD_ROW_CMD);

    wire write_read_only = (write_word == WORD_ID)
                         | (write_word == WORD_CONFIG)
                         | (write_word == WORD_STATUS)
                         | (write_word == WORD_MB_COUNT);

    // Row command fields
    // Bytes without their strobe count as zero, because the command has no
    // stored value to merge with.
    wire [8:0] row_length      = {s_axi_wdata[8] & s_axi_wstrb[1], s_axi_wdata[7:0] & {8{s_axi_wstrb[0]}}};
    wire       row_frame_start = s_axi_wdata[16] & s_axi_wstrb[2];
    wire       row_length_good = (row_length != 9'd0) & (row_length <= 9'd256);
    wire       taken           = (cmd_take != take_copy);
    wire       buffer_free     = ~command_valid | taken;
    wire       row_accept      = row_length_good & buffer_free & ~core_in_reset;

    reg [1:0] write_status;

    always @(*) begin
        if (write_in_stats)
            write_status = SLVERR;
        else if (~write_in_regs)
            write_status = DECERR;
        else if (write_read_only)
            write_status = SLVERR;
        else if ((write_word == WORD_ROW_CMD) & ~row_accept)
            write_status = SLVERR;
        else
            write_status = OKAY;
    end

    // ------------------------------------------------------------------
    // Write channel
    // ------------------------------------------------------------------

    always @(posedge axi_clk) begin
        if (!axi_reset_n) begin
            write_ready          <= 1'b0;
            write_response_valid <= 1'b0;
            write_response       <= OKAY;
        end else begin
            write_ready <= ~write_ready & ~write_response_valid & s_axi_awvalid & s_axi_wvalid;

            if (write_fire) begin
                write_response_valid <= 1'b1;
                write_response       <= write_status;
            end else if (s_axi_bready) begin
                write_response_valid <= 1'b0;
            end
        end
    end

    // Parameter registers
    always @(posedge axi_clk) begin
        if (!axi_reset_n) begin
            lambda_value       <= 8'd4;
            gain_seed0_value   <= 8'd64;
            offset_seed0_value <= 9'd0;
            gain_seed1_value   <= 8'd64;
            offset_seed1_value <= 9'd0;
        end else begin
            if (write_lambda & s_axi_wstrb[0])
                lambda_value <= s_axi_wdata[7:0];

            if (write_gain_seed0 & s_axi_wstrb[0])
                gain_seed0_value <= s_axi_wdata[7:0];

            if (write_offset_seed0 & s_axi_wstrb[0])
                offset_seed0_value[7:0] <= s_axi_wdata[7:0];
            if (write_offset_seed0 & s_axi_wstrb[1])
                offset_seed0_value[8] <= s_axi_wdata[8];

            if (write_gain_seed1 & s_axi_wstrb[0])
                gain_seed1_value <= s_axi_wdata[7:0];

            if (write_offset_seed1 & s_axi_wstrb[0])
                offset_seed1_value[7:0] <= s_axi_wdata[7:0];
            if (write_offset_seed1 & s_axi_wstrb[1])
                offset_seed1_value[8] <= s_axi_wdata[8];
        end
    end

    // ------------------------------------------------------------------
    // Row command buffer
    // ------------------------------------------------------------------

    // The core's take toggle returns to 0 with its reset, so the copy
    // follows it there.
    always @(posedge axi_clk) begin
        if (!axi_reset_n) begin
            command_valid       <= 1'b0;
            command_length      <= 9'd0;
            command_frame_start <= 1'b0;
            take_copy           <= 1'b0;
        end else if (core_in_reset) begin
            command_valid <= 1'b0;
            take_copy     <= 1'b0;
        end else begin
            if (taken) begin
                command_valid <= 1'b0;
                take_copy     <= cmd_take;
            end

            if (write_row_command & row_accept) begin
                command_valid       <= 1'b1;
                command_length      <= row_length;
                command_frame_start <= row_frame_start;
            end
        end
    end

    // ------------------------------------------------------------------
    // Read decode
    // ------------------------------------------------------------------

    wire [1:0] read_region   = s_axi_araddr[12:11];
    wire [8:0] read_word     = s_axi_araddr[10:2];
    wire       read_in_regs  = (read_region == 2'b00) & (read_word <= WORD_MB_COUNT);
    wire       read_in_stats = (read_region == 2'b01) | (read_region == 2'b10);

    wire read_idle = ~read_valid & ~start_pending & ~request;
    wire read_fire = read_idle & s_axi_arvalid;

    reg [31:0] register_value;

    always @(*) begin
        case (read_word)
            WORD_ID:           register_value = ID_VALUE;
            WORD_CONFIG:       register_value = COLUMNS;
            WORD_STATUS:       register_value = {16'd0, mb_index, 5'd0, core_in_reset, command_valid, row_active};
            WORD_LAMBDA:       register_value = {24'd0, lambda_value};
            WORD_GAIN_SEED0:   register_value = {24'd0, gain_seed0_value};
            WORD_OFFSET_SEED0: register_value = {23'd0, offset_seed0_value};
            WORD_GAIN_SEED1:   register_value = {24'd0, gain_seed1_value};
            WORD_OFFSET_SEED1: register_value = {23'd0, offset_seed1_value};
            WORD_MB_COUNT:     register_value = mb_count;
            default:           register_value = 32'd0;
        endcase
    end

    // ------------------------------------------------------------------
    // Read channel
    // ------------------------------------------------------------------

    // A statistics request rises only while the acknowledge is low, which
    // also covers an acknowledge left high by an AXI reset.
    always @(posedge axi_clk) begin
        if (!axi_reset_n) begin
            read_valid     <= 1'b0;
            read_data      <= 32'd0;
            read_response  <= OKAY;
            start_pending  <= 1'b0;
            request        <= 1'b0;
            request_select <= 1'b0;
            request_entry  <= 8'd0;
            request_half   <= 1'b0;
        end else begin
            if (read_valid & s_axi_rready)
                read_valid <= 1'b0;

            // Register and refused reads
            if (read_fire & ~read_in_stats) begin
                read_valid    <= 1'b1;
                read_data     <= read_in_regs ? register_value : 32'd0;
                read_response <= read_in_regs ? OKAY : DECERR;
            end

            if (read_fire & read_in_stats & core_in_reset) begin
                read_valid    <= 1'b1;
                read_data     <= 32'd0;
                read_response <= SLVERR;
            end

            // Statistics request
            if (read_fire & read_in_stats) begin
                request_select <= read_region[1];
                request_entry  <= s_axi_araddr[10:3];
                request_half   <= s_axi_araddr[2];
            end

            if (read_fire & read_in_stats & ~core_in_reset) begin
                start_pending <= stats_ack;
                request       <= ~stats_ack;
            end

            if (start_pending & ~stats_ack & ~core_in_reset) begin
                start_pending <= 1'b0;
                request       <= 1'b1;
            end

            if (request & stats_ack & ~core_in_reset) begin
                request       <= 1'b0;
                read_valid    <= 1'b1;
                read_data     <= request_half ? stats_data[63:32] : stats_data[31:0];
                read_response <= OKAY;
            end

            // Core reset while waiting
            if ((start_pending | request) & core_in_reset) begin
                start_pending <= 1'b0;
                request       <= 1'b0;
                read_valid    <= 1'b1;
                read_data     <= 32'd0;
                read_response <= SLVERR;
            end
        end
    end

    // ------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------

    // Handshake outputs are gated by the reset itself, so they fall as it
    // asserts rather than at the next edge.
    assign s_axi_awready = write_ready & axi_reset_n;
    assign s_axi_wready  = write_ready & axi_reset_n;
    assign s_axi_bvalid  = write_response_valid & axi_reset_n;
    assign s_axi_bresp   = write_response;
    assign s_axi_arready = read_idle & axi_reset_n;
    assign s_axi_rvalid  = read_valid & axi_reset_n;
    assign s_axi_rdata   = read_data;
    assign s_axi_rresp   = read_response;

    assign lambda          = lambda_value;
    assign gain_seed0      = gain_seed0_value;
    assign offset_seed0    = offset_seed0_value;
    assign gain_seed1      = gain_seed1_value;
    assign offset_seed1    = offset_seed1_value;

    assign cmd_valid       = command_valid;
    assign cmd_length      = command_length;
    assign cmd_frame_start = command_frame_start;

    assign stats_request   = request;
    assign stats_select    = request_select;
    assign stats_entry     = request_entry;

endmodule
