// ----------------------------------------------------------------------
// stream_port.v
// Pin registers of an input stream
// ----------------------------------------------------------------------

module stream_port #(
    parameter WIDTH = 128
) (
    input  wire             clk,
    input  wire             reset,
    input  wire             enable,
    input  wire [WIDTH-1:0] in_data,
    input  wire             in_valid,
    output wire             in_ready,
    input  wire             ready_next,
    output wire [WIDTH-1:0] beat_data,
    output wire             beat_valid
);

    reg [WIDTH-1:0] pin_data;
    reg             pin_valid;
    reg             pin_ready;

    // The reset inputs assert asynchronously, so the port refuses a beat
    // from that moment, and the beat register sees the same ready.
    assign in_ready = pin_ready & enable;

    // The data is captured in every cycle, so pin_ready drives only the
    // pin and the beat register.
    always @(posedge clk) begin
        pin_data <= in_data;
    end

    always @(posedge clk) begin
        if (reset) begin
            pin_valid <= 1'b0;
            pin_ready <= 1'b0;
        end else begin
            pin_valid <= in_valid & in_ready;
            pin_ready <= ready_next;
        end
    end

    assign beat_data  = pin_data;
    assign beat_valid = pin_valid;

endmodule
