// ----------------------------------------------------------------------
// crossing_slice.v
// Two-entry register slice with registered ready
// ----------------------------------------------------------------------

module crossing_slice #(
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

    reg [WIDTH-1:0] main_data;
    reg             main_valid;
    reg [WIDTH-1:0] skid_data;
    reg             skid_valid;
    reg             ready;

    wire take_in   = in_valid & ready;
    wire main_free = ~main_valid | out_ready;
    wire skid_next = ~main_free & (skid_valid | take_in);

    // Data path
    // The main register's next beat is chosen by registers alone, so
    // out_ready reaches its load enable through main_free only. Either
    // register may take a beat that is not kept, with its valid low.
    always @(posedge clk) begin
        if (main_free)
            main_data <= skid_valid ? skid_data : in_data;

        if (ready)
            skid_data <= in_data;
    end

    // Occupancy
    // Ready stays low through the reset and rises at the first edge after it.
    always @(posedge clk) begin
        if (reset) begin
            main_valid <= 1'b0;
            skid_valid <= 1'b0;
            ready      <= 1'b0;
        end else begin
            if (main_free)
                main_valid <= skid_valid | take_in;
            skid_valid <= skid_next;
            ready      <= ~skid_next;
        end
    end

    assign in_ready  = ready;
    assign out_data  = main_data;
    assign out_valid = main_valid;

endmodule
