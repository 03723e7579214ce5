// ----------------------------------------------------------------------
// ime.v
// Integer motion search engine, top level
// ----------------------------------------------------------------------

module ime #(
    parameter COLUMNS = 16
) (
    // Clock, reset and divided-clock phase
    input  wire         clk,
    input  wire         rst_n,
    input  wire         axi_phase,

    // West: reference fetch
    input  wire [127:0] ref_data,
    input  wire         ref_valid,
    output wire         ref_ready,

    // West: neighbour results in
    input  wire [63:0]  nbr_in_data,
    input  wire         nbr_in_valid,
    output wire         nbr_in_ready,

    // North: current block
    input  wire [127:0] cur_data,
    input  wire         cur_valid,
    output wire         cur_ready,

    // East: results
    output wire [63:0]  res_data,
    output wire         res_valid,
    input  wire         res_ready,

    // East: neighbour results out
    output wire [63:0]  nbr_out_data,
    output wire         nbr_out_valid,
    input  wire         nbr_out_ready,

    // South: AXI4-Lite slave
    input  wire         s_axi_aresetn,
    input  wire [12:0]  s_axi_awaddr,
    input  wire         s_axi_awvalid,
    output wire         s_axi_awready,
    input  wire [31:0]  s_axi_wdata,
    input  wire [3:0]   s_axi_wstrb,
    input  wire         s_axi_wvalid,
    output wire         s_axi_wready,
    output wire [1:0]   s_axi_bresp,
    output wire         s_axi_bvalid,
    input  wire         s_axi_bready,
    input  wire [12:0]  s_axi_araddr,
    input  wire         s_axi_arvalid,
    output wire         s_axi_arready,
    output wire [31:0]  s_axi_rdata,
    output wire [1:0]   s_axi_rresp,
    output wire         s_axi_rvalid,
    input  wire         s_axi_rready,

    // South: scan
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

endmodule
