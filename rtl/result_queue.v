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
    // Range edge flags
    // ------------------------------------------------------------------

    wire plain_dx_edge = (result_plain_dx == 6'b100000) | (result_plain_dx == 6'b011111);
    wire plain_dy_edge = (result_plain_dy == 5'b10000) | (result_plain_dy == 5'b01111);
    wire comp_dx_edge  = (result_comp_dx == 6'b100000) | (result_comp_dx == 6'b011111);
    wire comp_dy_edge  = (result_comp_dy == 5'b10000) | (result_comp_dy == 5'b01111);
    wire plain_edge    = plain_dx_edge | plain_dy_edge;
    wire comp_edge     = comp_dx_edge | comp_dy_edge;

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
        plain_edge,
        comp_edge,
        14'b0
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
    // holds the other seven beats. Store pointers are one-hot.
    reg [BEAT_BITS-1:0]   head_beat;
    reg                   head_valid;
    reg [BEAT_BITS-1:0]   store [0:STORE_DEPTH-1];
    reg [STORE_DEPTH-1:0] read_slot;
    reg [STORE_DEPTH-1:0] write_slot;
    reg [2:0]             stored;
    reg [3:0]             committed;

    // ------------------------------------------------------------------
    // Moves of this cycle
    // ------------------------------------------------------------------

    // Only an empty head takes beat 0 directly. A beat that arrives as the
    // head leaves goes through the store, which costs one idle cycle on the
    // port but keeps res_ready off the store's write enables.

    wire pop         = head_valid & res_ready;
    wire head_free   = ~head_valid | pop;
    wire store_empty = (stored == 3'd0);
    wire head_load   = head_free & ~store_empty;
    wire bypass      = ~head_valid & store_empty & result_valid;
    wire store_one   = bypass;
    wire store_two   = result_valid & ~bypass;

    wire [STORE_DEPTH-1:0] next_read   = {read_slot[STORE_DEPTH-2:0], read_slot[STORE_DEPTH-1]};
    wire [STORE_DEPTH-1:0] second_slot = {write_slot[STORE_DEPTH-2:0], write_slot[STORE_DEPTH-1]};
    wire [STORE_DEPTH-1:0] third_slot  = {second_slot[STORE_DEPTH-2:0], second_slot[STORE_DEPTH-1]};

    // Oldest stored beat
    reg [BEAT_BITS-1:0] store_head;
    integer             slot;
    integer             entry;

    always @(*) begin
        store_head = {BEAT_BITS{1'b0}};
        for (slot = 0; slot < STORE_DEPTH; slot = slot + 1)
            store_head = store_head | (store[slot] & {BEAT_BITS{read_slot[slot]}});
    end

    // Head register
    always @(posedge clk) begin
        if (head_load)
            head_beat <= store_head;
        else if (bypass)
            head_beat <= plain_beat;
    end

    // Store
    always @(posedge clk) begin
        for (entry = 0; entry < STORE_DEPTH; entry = entry + 1) begin
            if (store_one & write_slot[entry])
                store[entry] <= comp_beat;
            if (store_two & write_slot[entry])
                store[entry] <= plain_beat;
            if (store_two & second_slot[entry])
                store[entry] <= comp_beat;
        end
    end

    // Pointers and counts
    always @(posedge clk) begin
        if (reset) begin
            head_valid <= 1'b0;
            read_slot  <= {{(STORE_DEPTH-1){1'b0}}, 1'b1};
            write_slot <= {{(STORE_DEPTH-1){1'b0}}, 1'b1};
            stored     <= 3'd0;
            committed  <= 4'd0;
        end else begin
            if (head_free)
                head_valid <= head_load | bypass;

            if (head_load)
                read_slot <= next_read;

            if (store_one)
                write_slot <= second_slot;
            else if (store_two)
                write_slot <= third_slot;

            stored    <= stored + {1'b0, store_two, store_one} - {2'b0, head_load};
            committed <= committed + {reserve, 2'b0} - {3'b0, pop};
        end
    end

    assign can_reserve = (committed <= 4'd4);
    assign res_data    = {head_beat, 5'b0};
    assign res_valid   = head_valid;

endmodule
