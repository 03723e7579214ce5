// ----------------------------------------------------------------------
// divider.v
// Restoring divider, one quotient bit a cycle
// ----------------------------------------------------------------------

module divider (
    input  wire        clk,
    input  wire        reset,
    input  wire        start,
    input  wire [21:0] dividend,
    input  wire [15:0] divisor,
    output reg         busy,
    output reg  [10:0] quotient
);

    // The quotient must fit in 11 bits, so the caller keeps the dividend
    // below the divisor times 2048.
    reg [21:0] remainder;
    reg [26:0] shifted_divisor;
    reg [3:0]  step;

    wire       fits = {5'd0, remainder} >= shifted_divisor;
    wire [21:0] difference = remainder - shifted_divisor[21:0];

    always @(posedge clk) begin
        if (reset) begin
            busy <= 1'b0;
            step <= 4'd0;
        end else if (start) begin
            busy <= 1'b1;
            step <= 4'd10;
        end else if (busy) begin
            busy <= step != 4'd0;
            step <= step - 4'd1;
        end
    end

    always @(posedge clk) begin
        if (start) begin
            remainder       <= dividend;
            shifted_divisor <= {divisor, 11'd0} >> 1;
            quotient        <= 11'd0;
        end else if (busy) begin
            if (fits) begin
                remainder <= difference;
            end
            shifted_divisor <= shifted_divisor >> 1;
            quotient        <= {quotient[9:0], fits};
        end
    end

endmodule
