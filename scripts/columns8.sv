// ----------------------------------------------------------------------
// columns8.sv
// Second top of the bench that builds the block with 8 candidate columns
// ----------------------------------------------------------------------

// The bench reads the column count from the CONFIG register and takes
// the expected beats of that count, so only the array parameter of the
// block under test changes.
module columns8;
    defparam ime_tb.dut.COLUMNS = 8;
endmodule
