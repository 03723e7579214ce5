// ----------------------------------------------------------------------
// scan_shift_tb.sv
// Shift of a pattern through every scan chain
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int  CHAINS     = 16;
    localparam int  MAX_LENGTH = 1024;
    localparam int  MARGIN     = 32;
    localparam real PERIOD_NS  = 10.0;

    // Chain description
    logic [15:0]           chain_length    [CHAINS];
    logic [MAX_LENGTH-1:0] chain_inversion [CHAINS];
    logic [MAX_LENGTH-1:0] chain_parity    [CHAINS];
    wire  [MAX_LENGTH-1:0] flop_output     [CHAINS];

    `include "chain_probes.svh"

    // Design
    logic               clk = 1'b0;
    logic [CHAINS-1:0]  scan_in = '0;
    wire  [CHAINS-1:0]  scan_out;

    ime dut (
        .clk            (clk),
        .rst_n          (1'b1),
        .s_axi_aresetn  (1'b1),
        .axi_phase      (1'b0),
        .scan_en        (1'b1),
        .test_mode      (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .ref_valid      (1'b0),
        .ref_data       (128'b0),
        .ref_ready      (),
        .cur_valid      (1'b0),
        .cur_data       (128'b0),
        .cur_ready      (),
        .nbr_in_valid   (1'b0),
        .nbr_in_data    (64'b0),
        .nbr_in_ready   (),
        .nbr_out_valid  (),
        .nbr_out_data   (),
        .nbr_out_ready  (1'b1),
        .res_valid      (),
        .res_data       (),
        .res_ready      (1'b1),
        .s_axi_awvalid  (1'b0),
        .s_axi_awaddr   (13'b0),
        .s_axi_awready  (),
        .s_axi_wvalid   (1'b0),
        .s_axi_wdata    (32'b0),
        .s_axi_wstrb    (4'b0),
        .s_axi_wready   (),
        .s_axi_bvalid   (),
        .s_axi_bresp    (),
        .s_axi_bready   (1'b1),
        .s_axi_arvalid  (1'b0),
        .s_axi_araddr   (13'b0),
        .s_axi_arready  (),
        .s_axi_rvalid   (),
        .s_axi_rdata    (),
        .s_axi_rresp    (),
        .s_axi_rready   (1'b1)
    );

    always #(PERIOD_NS / 2) clk = ~clk;

    // Pattern and record
    logic [31:0]                    lfsr [CHAINS];
    logic [MAX_LENGTH+MARGIN-1:0]   sent [CHAINS];
    int                             longest;
    int                             cycles;
    int                             port_errors;
    int                             flop_errors;
    int                             port_checks;
    int                             flop_checks;

    function automatic logic [31:0] next_lfsr(logic [31:0] value);
        return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
    endfunction

    // Value at a chain position after a given shift
    function automatic logic expected(int chain, int position, int now);
        return sent[chain][now - position] ^ chain_parity[chain][position];
    endfunction

    initial begin
        string chain_dir;

        // Chain description
        if (!$value$plusargs("chain_dir=%s", chain_dir)) begin
            $fatal(1, "no +chain_dir= given");
        end
        $readmemh({chain_dir, "/chain_lengths.hex"}, chain_length);
        $readmemh({chain_dir, "/chain_inversions.hex"}, chain_inversion);

        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if ($isunknown(chain_length[chain]) || chain_length[chain] == 0
                    || chain_length[chain] > MAX_LENGTH) begin
                $fatal(1, "chain %0d has no valid length", chain);
            end
            if (chain_length[chain] > longest) begin
                longest = chain_length[chain];
            end
            chain_parity[chain] = '0;
            chain_parity[chain][0] = chain_inversion[chain][0];
            for (int position = 1; position < MAX_LENGTH; position++) begin
                chain_parity[chain][position] = chain_parity[chain][position - 1]
                                              ^ chain_inversion[chain][position];
            end
            lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
        end
        cycles = longest + MARGIN;

        // Shift
        port_errors = 0;
        flop_errors = 0;
        port_checks = 0;
        flop_checks = 0;
        for (int now = 0; now < cycles; now++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                lfsr[chain] = next_lfsr(lfsr[chain]);
                scan_in[chain] = lfsr[chain][0];
                sent[chain][now] = lfsr[chain][0];
            end
            @(posedge clk);
            #(PERIOD_NS / 4);

            for (int chain = 0; chain < CHAINS; chain++) begin
                int length;
                length = chain_length[chain];

                // Scan output after exactly the chain length
                if (now >= length - 1) begin
                    port_checks++;
                    if (scan_out[chain] !== expected(chain, length - 1, now)) begin
                        port_errors++;
                        if (port_errors <= 10) begin
                            $display("scan_out[%0d] is %b after %0d shifts, %b expected",
                                     chain, scan_out[chain], now + 1,
                                     expected(chain, length - 1, now));
                        end
                    end
                end

                // Every flop once all chains are full
                if (now >= longest - 1) begin
                    for (int position = 0; position < length; position++) begin
                        flop_checks++;
                        if (flop_output[chain][position] !== expected(chain, position, now)) begin
                            flop_errors++;
                            if (flop_errors <= 10) begin
                                $display("chain %0d position %0d is %b after %0d shifts, %b expected",
                                         chain, position, flop_output[chain][position], now + 1,
                                         expected(chain, position, now));
                            end
                        end
                    end
                end
            end
        end

        $display("%0d shifts, chains of %0d flops at most", cycles, longest);
        $display("%0d of %0d scan output bits wrong", port_errors, port_checks);
        $display("%0d of %0d flop states wrong", flop_errors, flop_checks);
        if (port_errors != 0 || flop_errors != 0) begin
            $error("BENCH FAIL");
        end else begin
            $display("BENCH PASS");
        end
        $finish;
    end

endmodule
