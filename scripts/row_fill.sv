// ----------------------------------------------------------------------
// row_fill.sv
// Second top of the bench that measures row start fills
// ----------------------------------------------------------------------

// A row starts on the edge that takes its command and ends on the edge
// that ends it. Its fill lasts until the first search read address of
// its first macroblock.
module row_fill;
    longint row_start;
    longint fill;
    int     rows;
    bit     filling;
    bit     was_active;

    always @(posedge ime_tb.clk) begin
        if (!ime_tb.rst_n) begin
            filling    = 0;
            was_active = 0;
        end else begin
            if (ime_tb.dut.u_search_control.row_active && !was_active) begin
                row_start = ime_tb.cycle;
                filling   = 1;
            end
            if (filling && ime_tb.dut.u_search_control.searching) begin
                fill    = ime_tb.cycle - row_start;
                filling = 0;
            end
            if (!ime_tb.dut.u_search_control.row_active && was_active) begin
                $display("row %0d fill %0d cycles, row %0d cycles", rows, fill, ime_tb.cycle - row_start);
                rows++;
            end
            was_active = ime_tb.dut.u_search_control.row_active;
        end
    end
endmodule
