// ----------------------------------------------------------------------
// result_queue.v
// Eight-beat result queue of the east port
// ----------------------------------------------------------------------

module result_queue (
    input  wire         clk,
    input  wire         reset,
    input  wire         reserve,
    output wire         can_reserve,
    input  wire         result_valid,
    input  wire         result_reference,
    input  wire [7:0]   result_mb_index,
    input  wire         result_sequence,
    input  wire         result_chosen_kind,
    input  wire [19:0]  result_plain_cost,
    input  wire [5:0]   result_plain_dx,
    input  wire [4:0]   result_plain_dy,
    input  wire [19:0]  result_comp_cost,
    input  wire [5:0]   result_comp_dx,
    input  wire [4:0]   result_comp_dy,
    input  wire [7:0]   result_gain,
    input  wire [8:0]   result_offset,
    output wire [63:0]  res_data,
    output wire         res_valid,
    input  wire         res_ready
);

    // Bits 4:0 are zero in both beat kinds and are not stored.
    localparam STORE_DEPTH = 7;
    localparam BEAT_BITS   = 59;

    // ------------------------------------------------------------------
    // Beat packing
    // ------------------------------------------------------------------

    wire [BEAT_BITS-1:0] plain_beat = {
        result_sequence,
        result_reference,
        1'b0,
        result_mb_index,
        result_chosen_kind,
        result_plain_cost,
        result_plain_dx,
        result_plain_dy,
        16'b0
    };

    wire [BEAT_BITS-1:0] comp_beat = {
        result_sequence,
        result_reference,
        1'b1,
        result_mb_index,
        result_offset,
        result_gain,
        result_comp_cost,
        result_comp_dx,
        result_comp_dy
    };

    // ------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------

    // The head register is the port register, and the store behind it
    // holds the other seven beats.
    reg [BEAT_BITS-1:0] head_beat;
    reg                 head_valid;
    reg [BEAT_BITS-1:0] store [0:STORE_DEPTH-1];
    reg [2:0]           read_pointer;
    reg [2:0]           write_pointer;
    reg [2:0]           stored;
    reg [3:0]           committed;

    function [2:0] next_slot;
        input [2:0] slot;
        begin
            if (slot == STORE_DEPTH - 1)
                next_slot = 3'd0;
            else
                next_slot = slot + 3'd1;
        end
    endfunction

    // ------------------------------------------------------------------
    // Moves of this cycle
    // ------------------------------------------------------------------

    wire pop         = head_valid & res_ready;
    wire head_free   = ~head_valid | pop;
    wire store_empty = (stored == 3'd0);
    wire head_load   = head_free & ~store_empty;
    wire bypass      = head_free & store_empty & result_valid;
    wire store_one   = bypass;
    wire store_two   = result_valid & ~bypass;

    wire [2:0] write_second = next_slot(write_pointer);

    // Head register
    always @(posedge clk) begin
        if (head_load)
            head_beat <= store[read_pointer];
        else if (bypass)
            head_beat <= plain_beat;
    end

    // Store
    always @(posedge clk) begin
        if (store_one)
            store[write_pointer] <= comp_beat;

        if (store_two) begin
            store[write_pointer] <= plain_beat;
            store[write_second]  <= comp_beat;
        end
    end

    // Pointers and counts
    always @(posedge clk) begin
        if (reset) begin
            head_valid    <= 1'b0;
            read_pointer  <= 3'd0;
            write_pointer <= 3'd0;
            stored        <= 3'd0;
            committed     <= 4'd0;
        end else begin
            if (head_free)
                head_valid <= head_load | bypass;

            if (head_load)
                read_pointer <= next_slot(read_pointer);

            if (store_one)
                write_pointer <= write_second;
            else if (store_two)
                write_pointer <= next_slot(write_second);

            stored    <= stored + {1'b0, store_two, store_one} - {2'b0, head_load};
            committed <= committed + {reserve, 2'b0} - {3'b0, pop};
        end
    end

    assign can_reserve = (committed <= 4'd4);
    assign res_data    = {head_beat, 5'b0};
    assign res_valid   = head_valid;

endmodule
