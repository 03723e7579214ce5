// ----------------------------------------------------------------------
// late_stop_tb.sv
// Result sink stops at macroblocks 3 and 4 of the backpressure run
// ----------------------------------------------------------------------

// The bench's own long stops fall on macroblocks 0 to 3, whose index has
// bit 2 low, so the result store never holds a beat with it high. This
// top stops the sink again at each of the result beats 14 to 19, long
// enough that beats of macroblocks 4 and 5 wait in the store, and the
// bench compares them as they drain. Each stop starts one beat later, so
// the store's write pointer stands at a new slot each time and every
// slot holds such a beat at least once.

`timescale 1ns / 1ps

module late_stop_tb;
    localparam int STOPS                = 6;
    localparam int STOP_BEATS [STOPS]   = '{14, 15, 16, 17, 18, 19};
    localparam int STOP_CYCLES          = 5000;

    ime_tb bench ();

    int waiting_cycles;

    initial begin
        foreach (STOP_BEATS[i]) begin
            // The bench reads res_ready at the rising edge and hands it to
            // the block at the falling one, so the stop starts and ends a
            // quarter period after a rising edge to keep both sides alike.
            wait (bench.result_next == STOP_BEATS[i]);
            @(posedge bench.clk);
            #(bench.period_ns / 4.0);
            force bench.res_ready = 1'b0;
            repeat (STOP_CYCLES) begin
                @(posedge bench.clk);
                if (bench.res_valid === 1'b1) waiting_cycles++;
            end
            #(bench.period_ns / 4.0);
            release bench.res_ready;
        end
        $display("late stop: %0d stops of %0d cycles from beat %0d, %0d cycles with a beat waiting",
                 STOPS, STOP_CYCLES, STOP_BEATS[0], waiting_cycles);
        if (waiting_cycles == 0) $error("late stop: no result beat waited during the stops");
    end
endmodule
