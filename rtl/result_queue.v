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
    localparam STORE_DEPTH = 5;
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

    // The head register is the port register. Two next registers take
    // turns behind it, next_pick naming the older, and the store behind
    // them holds the other five beats. Store pointers are one-hot.
    reg [BEAT_BITS-1:0]   head_beat;
    reg                   head_valid;
    reg [BEAT_BITS-1:0]   next_beat [0:1];
    reg [1:0]             next_valid;
    reg                   next_pick;
    reg [BEAT_BITS-1:0]   store [0:STORE_DEPTH-1];
    reg [STORE_DEPTH-1:0] read_slot;
    reg [STORE_DEPTH-1:0] write_slot;
    reg [2:0]             stored;
    reg [3:0]             committed;
    reg                   popped;

    // ------------------------------------------------------------------
    // Moves of this cycle
    // ------------------------------------------------------------------

    // res_ready reaches the head's load enable through head_free alone,
    // and otherwise only the next flags and the pop register. The head's
    // next beat is chosen by registers, and a next register that the head
    // empties is refilled from the store one edge later, so res_ready
    // stays off the store and the next registers' write enables.
    wire head_free   = ~head_valid | res_ready;
    wire next_ready  = next_valid[next_pick];
    wire head_take   = head_free & next_ready;
    wire store_empty = (stored == 3'd0);
    wire next_empty  = ~next_valid[0] & ~next_valid[1];
    wire next_full   = next_valid[0] & next_valid[1];
    wire first_free  = next_ready ? ~next_pick : next_pick;

    // Only an empty head takes beat 0 directly. A result that arrives as
    // the head leaves goes through the next registers, which costs one
    // idle cycle on the port. Results enter the next registers only while
    // the store is empty, and the store refills them only when it is not.
    wire bypass    = result_valid & ~head_valid & next_empty & store_empty;
    wire pair_in   = result_valid & head_valid & next_empty & store_empty;
    wire split_in  = result_valid & store_empty & (next_valid[0] ^ next_valid[1]);
    wire store_one = split_in;
    wire store_two = result_valid & ~bypass & ~pair_in & ~split_in;
    wire refill    = ~store_empty & ~next_full;

    wire                 load_first = refill | bypass | pair_in | split_in;
    reg  [BEAT_BITS-1:0] first_beat;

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

    always @(*) begin
        if (refill)
            first_beat = store_head;
        else if (bypass)
            first_beat = comp_beat;
        else
            first_beat = plain_beat;
    end

    // Head register
    always @(posedge clk) begin
        if (head_free)
            head_beat <= next_ready ? next_beat[next_pick] : plain_beat;
    end

    // Next registers
    always @(posedge clk) begin
        for (entry = 0; entry < 2; entry = entry + 1) begin
            if (load_first & (first_free == entry))
                next_beat[entry] <= first_beat;
            if (pair_in & (first_free != entry))
                next_beat[entry] <= comp_beat;
        end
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
    // A pop reaches the reserve count one edge late, which only keeps the
    // count high for a cycle.
    always @(posedge clk) begin
        if (reset) begin
            head_valid <= 1'b0;
            next_valid <= 2'b00;
            next_pick  <= 1'b0;
            read_slot  <= {{(STORE_DEPTH-1){1'b0}}, 1'b1};
            write_slot <= {{(STORE_DEPTH-1){1'b0}}, 1'b1};
            stored     <= 3'd0;
            committed  <= 4'd0;
            popped     <= 1'b0;
        end else begin
            if (head_free)
                head_valid <= next_ready | bypass;

            if (head_take)
                next_pick <= ~next_pick;

            for (entry = 0; entry < 2; entry = entry + 1) begin
                if (head_take & (next_pick == entry))
                    next_valid[entry] <= 1'b0;
                if ((load_first & (first_free == entry)) | (pair_in & (first_free != entry)))
                    next_valid[entry] <= 1'b1;
            end

            if (refill)
                read_slot <= next_read;

            if (store_one)
                write_slot <= second_slot;
            else if (store_two)
                write_slot <= third_slot;

            popped    <= head_valid & res_ready;
            stored    <= stored + {1'b0, store_two, store_one} - {2'b0, refill};
            committed <= committed + {reserve, 2'b0} - {3'b0, popped};
        end
    end

    assign can_reserve = (committed <= 4'd4);
    assign res_data    = {head_beat, 5'b0};
    assign res_valid   = head_valid;

endmodule
