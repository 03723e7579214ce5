// ----------------------------------------------------------------------
// reset_crossing_tb.sv
// Second top of the bench that watches both reset crossings
// ----------------------------------------------------------------------

// Each domain samples the other's reset as data, so its view of that
// reset may change only at its own clock edges. A change anywhere else
// can reach its registers at different edges.
module reset_crossing_watch;
    realtime clk_edge_time = -1.0;
    realtime axi_edge_time = -1.0;
    int      core_changes;
    int      axi_changes;

    // axi_clk rises at the clk edges that end a cycle with axi_phase high
    always @(posedge ime_tb.clk) begin
        clk_edge_time = $realtime;
        if (ime_tb.axi_phase) axi_edge_time = $realtime;
    end

    always @(ime_tb.dut.u_axi_regs.core_in_reset) begin
        if (ime_tb.crossing_watch) begin
            core_changes++;
            if ($realtime != axi_edge_time) begin
                ime_tb.fail($sformatf("core reset reached the register side at %0.3f ns, off the axi_clk edges",
                                      $realtime));
            end
        end
    end

    always @(ime_tb.dut.u_search_control.axi_reset) begin
        if (ime_tb.crossing_watch) begin
            axi_changes++;
            if ($realtime != clk_edge_time) begin
                ime_tb.fail($sformatf("AXI reset reached search control at %0.3f ns, off the clk edges",
                                      $realtime));
            end
        end
    end

    final $display("reset crossings: core reset changed %0d times, AXI reset %0d times", core_changes, axi_changes);
endmodule
