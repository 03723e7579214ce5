// ----------------------------------------------------------------------
// reset_sync.v
// Reset synchronizer, asynchronous assert and synchronous release
// ----------------------------------------------------------------------

module reset_sync (
    input  wire clk,
    input  wire async_reset_n,
    output wire sync_reset_n
);

    reg first_stage;
    reg second_stage;

    always @(posedge clk or negedge async_reset_n) begin
        if (!async_reset_n) begin
            first_stage  <= 1'b0;
            second_stage <= 1'b0;
        end else begin
            first_stage  <= 1'b1;
            second_stage <= first_stage;
        end
    end

    assign sync_reset_n = second_stage;

endmodule
