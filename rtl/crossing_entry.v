// ----------------------------------------------------------------------
// crossing_entry.v
// Crossing slice whose first register is the pin register
// ----------------------------------------------------------------------

module crossing_entry #(
    parameter WIDTH = 64
) (
    input  wire             clk,
    input  wire             reset,
    input  wire [WIDTH-1:0] in_data,
    input  wire             in_valid,
    output wire             in_ready,
    output wire [WIDTH-1:0] out_data,
    output wire             out_valid,
    input  wire             out_ready
);

    // The entry register takes every beat at the pins. A beat that cannot
    // move on waits in the hold register, which is older than the entry
    // and leaves first. Ready is high exactly when the hold register is
    // empty, so the entry is always free or leaving when it takes a beat.
    reg [WIDTH-1:0] entry_data;
    reg             entry_valid;
    reg [WIDTH-1:0] hold_data;
    reg             hold_valid;
    reg             ready;

    wire hold_free = ~hold_valid | out_ready;
    wire hold_next = hold_valid ? (~out_ready | entry_valid) : (entry_valid & ~out_ready);

    // Data path
    // The entry's enable is the hold flag, which equals ~ready after the
    // reset, so the ready register drives only the pin and entry_valid.
    always @(posedge clk) begin
        if (~hold_valid)
            entry_data <= in_data;

        if (hold_free)
            hold_data <= entry_data;
    end

    // Occupancy
    // Ready stays low through the reset and rises at the first edge after it.
    always @(posedge clk) begin
        if (reset) begin
            entry_valid <= 1'b0;
            hold_valid  <= 1'b0;
            ready       <= 1'b0;
        end else begin
            if (ready)
                entry_valid <= in_valid;
            else
                entry_valid <= entry_valid & ~out_ready;
            hold_valid <= hold_next;
            ready      <= ~hold_next;
        end
    end

    assign in_ready  = ready;
    assign out_data  = hold_valid ? hold_data : entry_data;
    assign out_valid = hold_valid | entry_valid;

endmodule
