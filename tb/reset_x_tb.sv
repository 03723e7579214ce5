// ----------------------------------------------------------------------
// reset_x_tb.sv
// Four-state check of control outputs after reset
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module reset_x_tb;

    localparam real PERIOD_NS      = 0.888889;
    localparam int  SETTLE_CYCLES  = 0;
    localparam int  CHECK_CYCLES   = 200;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         axi_phase = 1'b0;
    logic         s_axi_aresetn = 1'b0;
    logic [12:0]  s_axi_araddr = '0;
    logic         s_axi_arvalid = 1'b0;
    logic         s_axi_rready = 1'b1;

    wire          ref_ready;
    wire          nbr_in_ready;
    wire          cur_ready;
    wire  [63:0]  res_data;
    wire          res_valid;
    wire  [63:0]  nbr_out_data;
    wire          nbr_out_valid;
    wire          s_axi_awready;
    wire          s_axi_wready;
    wire  [1:0]   s_axi_bresp;
    wire          s_axi_bvalid;
    wire          s_axi_arready;
    wire  [31:0]  s_axi_rdata;
    wire  [1:0]   s_axi_rresp;
    wire          s_axi_rvalid;
    wire  [15:0]  scan_out;

    int errors = 0;

    // Every other input is held at a known idle value, so an unknown
    // output can only come from state that the resets leave unknown.
    ime dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .axi_phase     (axi_phase),
        .ref_data      (128'd0),
        .ref_valid     (1'b0),
        .ref_ready     (ref_ready),
        .nbr_in_data   (64'd0),
        .nbr_in_valid  (1'b0),
        .nbr_in_ready  (nbr_in_ready),
        .cur_data      (128'd0),
        .cur_valid     (1'b0),
        .cur_ready     (cur_ready),
        .res_data      (res_data),
        .res_valid     (res_valid),
        .res_ready     (1'b1),
        .nbr_out_data  (nbr_out_data),
        .nbr_out_valid (nbr_out_valid),
        .nbr_out_ready (1'b1),
        .s_axi_aresetn (s_axi_aresetn),
        .s_axi_awaddr  (13'd0),
        .s_axi_awvalid (1'b0),
        .s_axi_awready (s_axi_awready),
        .s_axi_wdata   (32'd0),
        .s_axi_wstrb   (4'd0),
        .s_axi_wvalid  (1'b0),
        .s_axi_wready  (s_axi_wready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (1'b1),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (16'd0),
        .scan_out      (scan_out)
    );

    // Clock and divided-clock phase
    always #(PERIOD_NS / 2.0) clk = ~clk;

    always @(posedge clk) begin
        axi_phase <= ~axi_phase;
    end

    // Control outputs
    wire [11:0] control = {ref_ready, nbr_in_ready, cur_ready, res_valid, nbr_out_valid,
                           s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready,
                           s_axi_rvalid, s_axi_bresp[1], s_axi_rresp[1]};

    task automatic check_known(input string when);
        if ($isunknown(control)) begin
            $display("BENCH FAIL unknown control output %b %s at %0t", control, when, $time);
            errors++;
        end
        if ($isunknown(scan_out)) begin
            $display("BENCH FAIL unknown scan_out %s at %0t", when, $time);
            errors++;
        end
    endtask

    initial begin
        repeat (4) @(posedge clk);
        rst_n = 1'b1;
        s_axi_aresetn = 1'b1;
        repeat (SETTLE_CYCLES) @(posedge clk);

        for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
            @(negedge clk);
            check_known("after reset");
        end

        // Status read through the register interface
        s_axi_araddr = 13'h008;
        s_axi_arvalid = 1'b1;
        do @(posedge clk); while (!(s_axi_arready && axi_phase == 1'b0));
        @(negedge clk);
        s_axi_arvalid = 1'b0;
        for (int cycle = 0; cycle < 16; cycle++) begin
            @(negedge clk);
            check_known("during a status read");
            if (s_axi_rvalid && $isunknown(s_axi_rdata)) begin
                $display("BENCH FAIL unknown STATUS read data %h", s_axi_rdata);
                errors++;
            end
        end

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d unknown outputs", errors);
            $error("unknown control outputs after reset");
        end
        $finish;
    end

endmodule
