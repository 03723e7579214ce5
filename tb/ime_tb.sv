// ----------------------------------------------------------------------
// ime_tb.sv
// Self-checking testbench of the ime block
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module ime_tb;

    // ------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------

    // Port timing constants A and B and the read cycles of reference 0
    localparam int PORT_TO_SEARCH    = 72;
    localparam int UPDATE_TO_RESULT  = 2;
    localparam int REFERENCE_READS   = 2047;
    localparam int SEARCH_LATENCY_MAX = 13;
    localparam int CROSSING_LATENCY  = 3;
    localparam int CYCLE_LIMIT       = 160000;
    localparam int CYCLES_PER_MB     = 4400;
    localparam int WAIT_LIMIT        = 40000;
    localparam int NONE              = 'hFFFF;
    localparam int PLAIN_EDGE_BIT    = 20;
    localparam int COMP_EDGE_BIT     = 19;

    localparam logic [12:0] ADDR_ID           = 13'h000;
    localparam logic [12:0] ADDR_CONFIG       = 13'h004;
    localparam logic [12:0] ADDR_STATUS       = 13'h008;
    localparam logic [12:0] ADDR_ROW_CMD      = 13'h00C;
    localparam logic [12:0] ADDR_LAMBDA       = 13'h010;
    localparam logic [12:0] ADDR_GAIN_SEED0   = 13'h014;
    localparam logic [12:0] ADDR_OFFSET_SEED0 = 13'h018;
    localparam logic [12:0] ADDR_GAIN_SEED1   = 13'h01C;
    localparam logic [12:0] ADDR_OFFSET_SEED1 = 13'h020;
    localparam logic [12:0] ADDR_MB_COUNT     = 13'h024;
    localparam logic [12:0] ADDR_REF_STATS    = 13'h800;
    localparam logic [12:0] ADDR_MATCH_STATS  = 13'h1000;

    localparam logic [1:0] OKAY   = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;
    localparam logic [1:0] DECERR = 2'b11;

    // ------------------------------------------------------------------
    // Ports of the block
    // ------------------------------------------------------------------

    logic         clk = 1'b0;
    logic         rst_n = 1'b1;
    logic         axi_phase;
    logic [127:0] ref_data;
    logic         ref_valid;
    logic         ref_ready;
    logic [63:0]  nbr_in_data;
    logic         nbr_in_valid;
    logic         nbr_in_ready;
    logic [127:0] cur_data;
    logic         cur_valid;
    logic         cur_ready;
    logic [63:0]  res_data;
    logic         res_valid;
    logic         res_ready;
    logic [63:0]  nbr_out_data;
    logic         nbr_out_valid;
    logic         nbr_out_ready;
    logic         s_axi_aresetn = 1'b1;
    logic [12:0]  s_axi_awaddr;
    logic         s_axi_awvalid;
    logic         s_axi_awready;
    logic [31:0]  s_axi_wdata;
    logic [3:0]   s_axi_wstrb;
    logic         s_axi_wvalid;
    logic         s_axi_wready;
    logic [1:0]   s_axi_bresp;
    logic         s_axi_bvalid;
    logic         s_axi_bready;
    logic [12:0]  s_axi_araddr;
    logic         s_axi_arvalid;
    logic         s_axi_arready;
    logic [31:0]  s_axi_rdata;
    logic [1:0]   s_axi_rresp;
    logic         s_axi_rvalid;
    logic         s_axi_rready;
    logic         scan_en;
    logic         test_mode;
    logic [15:0]  scan_in;
    logic [15:0]  scan_out;

    // Copies at the block's pins
    logic [127:0]   dut_ref_data;
    logic           dut_ref_valid;
    logic [63:0]    dut_nbr_in_data;
    logic           dut_nbr_in_valid;
    logic [127:0]   dut_cur_data;
    logic           dut_cur_valid;
    logic           dut_res_ready;
    logic           dut_nbr_out_ready;
    logic [12:0]    dut_s_axi_awaddr;
    logic           dut_s_axi_awvalid;
    logic [31:0]    dut_s_axi_wdata;
    logic [3:0]     dut_s_axi_wstrb;
    logic           dut_s_axi_wvalid;
    logic           dut_s_axi_bready;
    logic [12:0]    dut_s_axi_araddr;
    logic           dut_s_axi_arvalid;
    logic           dut_s_axi_rready;
    wire            dut_ref_ready;
    wire            dut_nbr_in_ready;
    wire            dut_cur_ready;
    wire  [63:0]    dut_res_data;
    wire            dut_res_valid;
    wire  [63:0]    dut_nbr_out_data;
    wire            dut_nbr_out_valid;
    wire            dut_s_axi_awready;
    wire            dut_s_axi_wready;
    wire  [1:0]     dut_s_axi_bresp;
    wire            dut_s_axi_bvalid;
    wire            dut_s_axi_arready;
    wire  [31:0]    dut_s_axi_rdata;
    wire  [1:0]     dut_s_axi_rresp;
    wire            dut_s_axi_rvalid;
    wire  [15:0]    dut_scan_out;

    ime dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .axi_phase     (axi_phase),
        .ref_data      (dut_ref_data),
        .ref_valid     (dut_ref_valid),
        .ref_ready     (dut_ref_ready),
        .nbr_in_data   (dut_nbr_in_data),
        .nbr_in_valid  (dut_nbr_in_valid),
        .nbr_in_ready  (dut_nbr_in_ready),
        .cur_data      (dut_cur_data),
        .cur_valid     (dut_cur_valid),
        .cur_ready     (dut_cur_ready),
        .res_data      (dut_res_data),
        .res_valid     (dut_res_valid),
        .res_ready     (dut_res_ready),
        .nbr_out_data  (dut_nbr_out_data),
        .nbr_out_valid (dut_nbr_out_valid),
        .nbr_out_ready (dut_nbr_out_ready),
        .s_axi_aresetn (s_axi_aresetn),
        .s_axi_awaddr  (dut_s_axi_awaddr),
        .s_axi_awvalid (dut_s_axi_awvalid),
        .s_axi_awready (dut_s_axi_awready),
        .s_axi_wdata   (dut_s_axi_wdata),
        .s_axi_wstrb   (dut_s_axi_wstrb),
        .s_axi_wvalid  (dut_s_axi_wvalid),
        .s_axi_wready  (dut_s_axi_wready),
        .s_axi_bresp   (dut_s_axi_bresp),
        .s_axi_bvalid  (dut_s_axi_bvalid),
        .s_axi_bready  (dut_s_axi_bready),
        .s_axi_araddr  (dut_s_axi_araddr),
        .s_axi_arvalid (dut_s_axi_arvalid),
        .s_axi_arready (dut_s_axi_arready),
        .s_axi_rdata   (dut_s_axi_rdata),
        .s_axi_rresp   (dut_s_axi_rresp),
        .s_axi_rvalid  (dut_s_axi_rvalid),
        .s_axi_rready  (dut_s_axi_rready),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (dut_scan_out)
    );

    // ------------------------------------------------------------------
    // Case data
    // ------------------------------------------------------------------

    logic [127:0] ref_memory   [0:32767];
    logic [127:0] cur_memory   [0:4095];
    logic [63:0]  expect_beats [0:1023];
    logic [63:0]  stats_words  [0:511];
    logic [31:0]  params       [0:127];

    string test_name;
    string case_name;
    int    columns;
    int    row_total;

    function automatic int row_param(int row, int field);
        return int'(params[8 + 16 * row + field]);
    endfunction

    function automatic int row_length(int row);          return row_param(row, 0);  endfunction
    function automatic int row_ref_base(int row);        return row_param(row, 12); endfunction
    function automatic int row_cur_base(int row);        return row_param(row, 13); endfunction
    function automatic int row_result_base(int row);     return row_param(row, 14); endfunction
    function automatic int row_result_count(int row);    return row_param(row, 15); endfunction

    function automatic int row_ref_end(int row);
        return row_ref_base(row) + 96 * (row_length(row) + 4);
    endfunction

    function automatic int row_cur_end(int row);
        return row_cur_base(row) + 16 * row_length(row);
    endfunction

    function automatic int result_total();
        return row_result_base(row_total - 1) + row_result_count(row_total - 1);
    endfunction

    // ------------------------------------------------------------------
    // Clocks and cycle count
    // ------------------------------------------------------------------

    real period_ns = 1.0;
    longint cycle = 0;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 1.0;
        end
        forever #(period_ns / 2.0) clk = ~clk;
    end

    // axi_clk ticks at every clk edge that follows a cycle with axi_phase high
    always @(posedge clk) begin
        cycle     <= cycle + 1;
        axi_phase <= ~axi_phase;
    end

    // Inputs change at the falling edge and outputs are read late in the cycle, so
    // the testbench never races a rising edge of a gated or buffered clock.
    logic axi_tick;
    logic [15:0] scan_out_at_edge;
    logic [15:0] scan_out_last;

    always @(negedge clk) begin
        scan_out_at_edge   = dut_scan_out;
        dut_ref_data       = ref_data;
        dut_ref_valid      = ref_valid;
        dut_nbr_in_data    = nbr_in_data;
        dut_nbr_in_valid   = nbr_in_valid;
        dut_cur_data       = cur_data;
        dut_cur_valid      = cur_valid;
        dut_res_ready      = res_ready;
        dut_nbr_out_ready  = nbr_out_ready;
        dut_s_axi_awaddr   = s_axi_awaddr;
        dut_s_axi_awvalid  = s_axi_awvalid;
        dut_s_axi_wdata    = s_axi_wdata;
        dut_s_axi_wstrb    = s_axi_wstrb;
        dut_s_axi_wvalid   = s_axi_wvalid;
        dut_s_axi_bready   = s_axi_bready;
        dut_s_axi_araddr   = s_axi_araddr;
        dut_s_axi_arvalid  = s_axi_arvalid;
        dut_s_axi_rready   = s_axi_rready;
        #(period_ns / 4.0);
        ref_ready          = dut_ref_ready;
        nbr_in_ready       = dut_nbr_in_ready;
        cur_ready          = dut_cur_ready;
        res_data           = dut_res_data;
        res_valid          = dut_res_valid;
        nbr_out_data       = dut_nbr_out_data;
        nbr_out_valid      = dut_nbr_out_valid;
        s_axi_awready      = dut_s_axi_awready;
        s_axi_wready       = dut_s_axi_wready;
        s_axi_bresp        = dut_s_axi_bresp;
        s_axi_bvalid       = dut_s_axi_bvalid;
        s_axi_arready      = dut_s_axi_arready;
        s_axi_rdata        = dut_s_axi_rdata;
        s_axi_rresp        = dut_s_axi_rresp;
        s_axi_rvalid       = dut_s_axi_rvalid;
        scan_out           = dut_scan_out;
        axi_tick           = axi_phase;

        // scan_out is a tie or the last flop of a chain, so it never follows an input
        if (cycle > 1 && scan_out !== scan_out_at_edge) begin
            fail($sformatf("scan_out moved from %04h to %04h after the falling edge", scan_out_at_edge, scan_out));
        end
    end

    // ------------------------------------------------------------------
    // Error reporting
    // ------------------------------------------------------------------

    int errors = 0;
    int scan_out_changes = 0;
    int plain_beats_seen = 0;
    int plain_edges_seen = 0;
    int comp_edges_seen = 0;

    task automatic fail(input string text);
        errors++;
        if (errors <= 20) begin
            $display("ERROR %0t cycle %0d: %s", $time, cycle, text);
        end
    endtask

    task automatic finish_run();
        if (scan_out_changes == 0) begin
            $display("scan_out stayed at %04h", scan_out);
        end else begin
            $display("scan_out changed at %0d edges", scan_out_changes);
        end
        $display("edge flags set in %0d plain and %0d compensated of %0d plain beats",
                 plain_edges_seen, comp_edges_seen, plain_beats_seen);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d errors", errors);
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    task automatic abort(input string text);
        fail(text);
        finish_run();
    endtask

    longint cycle_limit = CYCLE_LIMIT;

    always @(posedge clk) begin
        if (cycle > cycle_limit) begin
            abort("watchdog: the run did not finish");
        end
    end

    // ------------------------------------------------------------------
    // Stream sources and sinks
    // ------------------------------------------------------------------

    // Reference and current sources
    int  ref_next, ref_count, ref_gap;
    int  cur_next, cur_count, cur_gap;
    int  cur_hold_index = -1;
    bit  cur_hold_release;
    bit  ref_restart, cur_restart;
    int  ref_restart_index, cur_restart_index;
    bit  sources_blocked;
    int  rows_commanded;
    longint cur_hold_edge;

    // Result sink
    int  result_next, result_limit, res_stall;
    int  result_stop = 1 << 30;
    bit  result_pending;
    logic [63:0] result_shown;
    longint result_rise [0:1023];
    longint result_taken_edge [0:1023];
    bit  strict_row_order;

    // Crossing traffic
    int  nbr_gap, nbr_out_stall;
    bit  nbr_enable, nbr_out_hold;
    int  nbr_credit = -1;
    logic [63:0] crossing_queue [$];
    longint      crossing_edges [$];
    bit  crossing_pending;
    logic [63:0] crossing_shown;
    int  crossing_latency_max = -1;
    int  crossing_latency_min = 1000;
    bit  crossing_measure;
    int  crossing_count;
    int  core_release_edges;
    longint first_nbr_after_release;
    int  first_nbr_release_edges;

    function automatic bit chance(int percent);
        return $urandom_range(99) < percent;
    endfunction

    function automatic int row_of_ref(int index);
        for (int row = 0; row < row_total; row++) begin
            if (index >= row_ref_base(row) && index < row_ref_end(row)) return row;
        end
        return -1;
    endfunction

    function automatic int row_of_cur(int index);
        for (int row = 0; row < row_total; row++) begin
            if (index >= row_cur_base(row) && index < row_cur_end(row)) return row;
        end
        return -1;
    endfunction

    task automatic check_stream_take(input string port, input int row);
        if (sources_blocked) begin
            fail($sformatf("%s beat taken after a reset and before the next row command", port));
        end
        if (row < 0 || row >= rows_commanded) begin
            fail($sformatf("%s beat of row %0d taken before its row command", port, row));
        end
        if (strict_row_order && row > 0) begin
            int last_beat = row_result_base(row - 1) + row_result_count(row - 1) - 4;
            if (result_next <= last_beat) begin
                fail($sformatf("%s beat of row %0d taken before the last macroblock of row %0d", port, row, row - 1));
            end
        end
    endtask

    task automatic check_result(input logic [63:0] beat);
        logic [63:0] expected;
        logic [63:0] compared;
        int index = result_next;
        if (index >= result_limit) begin
            fail($sformatf("unexpected result beat %016h", beat));
            return;
        end
        expected = expect_beats[index];
        compared = '1;

        // Edge flags of a plain beat, each with its own message
        if (expected[61] == 1'b0) begin
            compared[PLAIN_EDGE_BIT] = 1'b0;
            compared[COMP_EDGE_BIT] = 1'b0;
            plain_beats_seen++;
            if (beat[PLAIN_EDGE_BIT] === 1'b1) plain_edges_seen++;
            if (beat[COMP_EDGE_BIT] === 1'b1) comp_edges_seen++;
            if (beat[PLAIN_EDGE_BIT] !== expected[PLAIN_EDGE_BIT]) begin
                fail($sformatf("plain edge flag (bit 20) of mb %0d reference %0d: got %b, expected %b for dx %0d dy %0d",
                               expected[60:53], expected[62], beat[PLAIN_EDGE_BIT], expected[PLAIN_EDGE_BIT],
                               $signed(expected[31:26]), $signed(expected[25:21])));
            end
            if (beat[COMP_EDGE_BIT] !== expected[COMP_EDGE_BIT]) begin
                fail($sformatf("compensated edge flag (bit 19) of mb %0d reference %0d: got %b, expected %b for dx %0d dy %0d",
                               expected[60:53], expected[62], beat[COMP_EDGE_BIT], expected[COMP_EDGE_BIT],
                               $signed(expect_beats[index + 1][15:10]), $signed(expect_beats[index + 1][9:5])));
            end
        end

        if ((beat & compared) !== (expected & compared)) begin
            fail($sformatf("result beat %0d (mb %0d beat %0d): got %016h, expected %016h",
                           index, expected[60:53], expected[62:61], beat, expected));
            if (beat[62:61] == expected[62:61] && beat[61] == 1'b0) begin
                $display("    plain cost %0d/%0d dx %0d/%0d dy %0d/%0d kind %0d/%0d",
                         beat[51:32], expected[51:32], $signed(beat[31:26]), $signed(expected[31:26]),
                         $signed(beat[25:21]), $signed(expected[25:21]), beat[52], expected[52]);
            end else begin
                $display("    offset %0d/%0d gain %0d/%0d comp cost %0d/%0d dx %0d/%0d dy %0d/%0d",
                         $signed(beat[52:44]), $signed(expected[52:44]), beat[43:36], expected[43:36],
                         beat[35:16], expected[35:16], $signed(beat[15:10]), $signed(expected[15:10]),
                         $signed(beat[9:5]), $signed(expected[9:5]));
            end
        end
        result_taken_edge[index] = cycle;
        result_next = index + 1;
    endtask

    always @(posedge clk) begin : monitor
        bit in_reset;
        int latency;
        in_reset = !rst_n || core_release_edges < 2;

        // Reset behaviour of the core-side ports
        if (!rst_n && cycle > 1) begin
            if (ref_ready || cur_ready || nbr_in_ready || res_valid || nbr_out_valid) begin
                fail("a core-side ready or valid is high during the core reset");
            end
        end
        if (in_reset && cycle > 1 && ((ref_valid && ref_ready) || (cur_valid && cur_ready) || (nbr_in_valid && nbr_in_ready)
                         || (res_valid && res_ready) || (nbr_out_valid && nbr_out_ready))) begin
            fail("handshake while the core is in reset");
        end
        if (!in_reset && ($isunknown(ref_ready) || $isunknown(cur_ready) || $isunknown(nbr_in_ready)
                          || $isunknown(res_valid) || $isunknown(nbr_out_valid))) begin
            fail("a core-side ready or valid is unknown");
        end

        if (cycle > 2 && scan_out !== scan_out_last) scan_out_changes++;
        scan_out_last = scan_out;

        // Readies stay low once the last commanded row has all its beats, and after a cut
        if (rst_n && rows_commanded > 0) begin
            if (ref_ready && ref_next == row_ref_end(rows_commanded - 1)) begin
                fail($sformatf("ref_ready high after the last stripe of row %0d", rows_commanded - 1));
            end
            if (cur_ready && cur_next == row_cur_end(rows_commanded - 1)) begin
                fail($sformatf("cur_ready high after the last block of row %0d", rows_commanded - 1));
            end
        end
        if (sources_blocked && (ref_ready || cur_ready)) begin
            fail("ref_ready or cur_ready high after a reset and before the next row command");
        end

        // Reference source
        if (ref_valid && ref_ready) begin
            check_stream_take("ref", row_of_ref(ref_next));
            ref_next++;
        end
        if (ref_restart) begin
            ref_next = ref_restart_index;
            ref_restart = 0;
            ref_valid <= 1'b0;
        end else if (!(ref_valid && !ref_ready)) begin
            if (ref_next < ref_count && !chance(ref_gap)) begin
                ref_valid <= 1'b1;
                ref_data  <= ref_memory[ref_next];
            end else begin
                ref_valid <= 1'b0;
            end
        end

        // Current source
        if (cur_valid && cur_ready) begin
            check_stream_take("cur", row_of_cur(cur_next));
            if (cur_next == cur_hold_index) begin
                cur_hold_edge = cycle;
            end
            cur_next++;
        end
        if (cur_restart) begin
            cur_next = cur_restart_index;
            cur_restart = 0;
            cur_valid <= 1'b0;
        end else if (!(cur_valid && !cur_ready)) begin
            if (cur_next < cur_count && !chance(cur_gap) && (cur_next != cur_hold_index || cur_hold_release)) begin
                cur_valid <= 1'b1;
                cur_data  <= cur_memory[cur_next];
            end else begin
                cur_valid <= 1'b0;
            end
        end

        // Result sink
        if (!rst_n) begin
            result_pending = 0;
        end else begin
            if (result_pending && !res_valid) begin
                fail("res_valid fell without a transfer");
            end
            if (result_pending && res_valid && res_data !== result_shown) begin
                fail("res_data changed before its transfer");
            end
            if (res_valid && !result_pending) begin
                if (result_next < 1024) result_rise[result_next] = cycle - 1;
                result_shown = res_data;
                result_pending = 1;
            end
            if (res_valid && res_ready) begin
                check_result(res_data);
                result_pending = 0;
            end
        end
        res_ready <= result_next < result_stop && !chance(res_stall);

        // Crossing source
        if (nbr_in_valid && nbr_in_ready) begin
            if (nbr_credit > 0) nbr_credit--;
            crossing_queue.push_back(nbr_in_data);
            crossing_edges.push_back(cycle);
            if (first_nbr_after_release < 0) begin
                first_nbr_after_release = cycle;
                first_nbr_release_edges = core_release_edges;
            end
        end
        if (!(nbr_in_valid && !nbr_in_ready)) begin
            if (nbr_enable && nbr_credit != 0 && !chance(nbr_gap)) begin
                nbr_in_valid <= 1'b1;
                nbr_in_data  <= {$urandom, $urandom};
            end else begin
                nbr_in_valid <= 1'b0;
            end
        end

        // Crossing sink
        if (!rst_n) begin
            crossing_pending = 0;
            crossing_queue.delete();
            crossing_edges.delete();
        end else begin
            if (crossing_pending && !nbr_out_valid) begin
                fail("nbr_out_valid fell without a transfer");
            end
            if (crossing_pending && nbr_out_valid && nbr_out_data !== crossing_shown) begin
                fail("nbr_out_data changed before its transfer");
            end
            if (nbr_out_valid && !crossing_pending) begin
                if (crossing_queue.size() == 0) begin
                    fail($sformatf("nbr_out beat %016h that never entered", nbr_out_data));
                end else if (crossing_measure) begin
                    latency = int'(cycle - crossing_edges[0]);
                    if (latency > crossing_latency_max) crossing_latency_max = latency;
                    if (latency < crossing_latency_min) crossing_latency_min = latency;
                end
                crossing_shown = nbr_out_data;
                crossing_pending = 1;
            end
            if (nbr_out_valid && nbr_out_ready) begin
                if (crossing_queue.size() == 0) begin
                    fail("nbr_out transfer with no beat in flight");
                end else begin
                    if (nbr_out_data !== crossing_queue[0]) begin
                        fail($sformatf("nbr_out beat %016h, expected %016h", nbr_out_data, crossing_queue[0]));
                    end
                    void'(crossing_queue.pop_front());
                    void'(crossing_edges.pop_front());
                end
                crossing_count++;
                crossing_pending = 0;
            end
        end
        nbr_out_ready <= !nbr_out_hold && !chance(nbr_out_stall);

        if (!rst_n) begin
            core_release_edges = 0;
        end else if (core_release_edges < 1000) begin
            core_release_edges++;
        end
    end

    // ------------------------------------------------------------------
    // AXI4-Lite master
    // ------------------------------------------------------------------

    int axi_response_edges;

    always @(posedge clk) begin
        if (axi_tick && cycle > 1) begin
            if (!s_axi_aresetn && (s_axi_awready || s_axi_wready || s_axi_bvalid || s_axi_arready || s_axi_rvalid)) begin
                fail("an AXI ready or valid is high during the AXI reset");
            end
            if (s_axi_aresetn && (s_axi_awready !== s_axi_wready)) begin
                fail("s_axi_awready and s_axi_wready differ");
            end
        end
    end

    // Returns at an axi_clk edge
    task automatic axi_edge();
        do @(posedge clk); while (!axi_tick);
    endtask

    task automatic axi_write(input logic [12:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             output logic [1:0] response, input bit aligned = 0, input int data_delay = 0,
                             input int bready_delay = 0);
        bit address_done = 0;
        bit data_done = 0;
        int waited = 0;
        if (!aligned) axi_edge();
        s_axi_awaddr  <= address;
        s_axi_awvalid <= 1'b1;
        s_axi_wdata   <= data;
        s_axi_wstrb   <= strobe;
        s_axi_wvalid  <= data_delay == 0;
        s_axi_bready  <= bready_delay == 0;
        while (!(address_done && data_done)) begin
            axi_edge();
            if (waited < data_delay) begin
                if (s_axi_awready) fail("s_axi_awready high before the write data was valid");
                if (waited == data_delay - 1) s_axi_wvalid <= 1'b1;
            end
            if (s_axi_awvalid && s_axi_awready) begin
                address_done = 1;
                s_axi_awvalid <= 1'b0;
            end
            if (s_axi_wvalid && s_axi_wready) begin
                data_done = 1;
                s_axi_wvalid <= 1'b0;
            end
            if (++waited > 200) abort($sformatf("AXI write of %03h not accepted", address));
        end
        waited = 0;
        do begin
            axi_edge();
            waited++;
            if (waited > 200) abort($sformatf("AXI write of %03h got no response", address));
        end while (!s_axi_bvalid);
        axi_response_edges = waited;
        if (bready_delay > 0) begin
            repeat (bready_delay) begin
                axi_edge();
                if (!s_axi_bvalid) fail("s_axi_bvalid fell before s_axi_bready");
            end
            s_axi_bready <= 1'b1;
            axi_edge();
        end
        response = s_axi_bresp;
        s_axi_bready <= 1'b0;
    endtask

    task automatic axi_read(input logic [12:0] address, output logic [31:0] data, output logic [1:0] response,
                            input bit aligned = 0, input bit expect_ready = 0, input int rready_delay = 0);
        int waited = 0;
        if (!aligned) axi_edge();
        s_axi_araddr  <= address;
        s_axi_arvalid <= 1'b1;
        s_axi_rready  <= rready_delay == 0;
        do begin
            axi_edge();
            if (expect_ready && waited == 0 && !s_axi_arready) begin
                fail($sformatf("read of %03h in the first cycle after a reset was not taken at once", address));
            end
            if (++waited > 200) abort($sformatf("AXI read of %03h not accepted", address));
        end while (!s_axi_arready);
        s_axi_arvalid <= 1'b0;
        waited = 0;
        do begin
            axi_edge();
            waited++;
            if (waited > 200) abort($sformatf("AXI read of %03h got no data", address));
        end while (!s_axi_rvalid);
        axi_response_edges = waited;
        data = s_axi_rdata;
        response = s_axi_rresp;
        if (rready_delay > 0) begin
            repeat (rready_delay) begin
                axi_edge();
                if (!s_axi_rvalid || s_axi_rdata !== data || s_axi_arready) begin
                    fail("read data did not wait for s_axi_rready");
                end
            end
            s_axi_rready <= 1'b1;
            axi_edge();
        end
        s_axi_rready <= 1'b0;
    endtask

    task automatic write_expect(input logic [12:0] address, input logic [31:0] data,
                                input logic [1:0] expected = OKAY, input logic [3:0] strobe = 4'hF);
        logic [1:0] response;
        axi_write(address, data, strobe, response);
        if (response !== expected) begin
            fail($sformatf("write of %08h to %03h answered %0d, expected %0d", data, address, response, expected));
        end
    endtask

    task automatic write_expect_aligned(input logic [12:0] address, input logic [31:0] data);
        logic [1:0] response;
        axi_write(address, data, 4'hF, response, 1);
        if (response !== OKAY) fail($sformatf("write of %08h to %03h answered %0d", data, address, response));
    endtask

    task automatic read_expect(input logic [12:0] address, input logic [31:0] expected,
                               input logic [1:0] expected_response = OKAY, input logic [31:0] mask = '1);
        logic [31:0] data;
        logic [1:0] response;
        axi_read(address, data, response);
        if (response !== expected_response) begin
            fail($sformatf("read of %03h answered %0d, expected %0d", address, response, expected_response));
        end else if ((data & mask) !== (expected & mask)) begin
            fail($sformatf("read of %03h gave %08h, expected %08h", address, data & mask, expected & mask));
        end
    endtask

    // A statistics read that meets a core reset may finish or be refused, but never hang
    task automatic check_stats_answer(input logic [12:0] address, input logic [31:0] data,
                                      input logic [1:0] response, input logic [31:0] expected);
        if (!((response === OKAY && data === expected) || (response === SLVERR && data === 32'd0))) begin
            fail($sformatf("statistics read of %03h beside a core reset gave %08h, answer %0d", address, data, response));
        end
    endtask

    task automatic read_register(input logic [12:0] address, output logic [31:0] data);
        logic [1:0] response;
        axi_read(address, data, response);
        if (response !== OKAY) fail($sformatf("read of %03h answered %0d", address, response));
    endtask

    // ------------------------------------------------------------------
    // Sequencing helpers
    // ------------------------------------------------------------------

    task automatic wait_cycles(input int count);
        repeat (count) @(posedge clk);
    endtask

    // The limit counts from the last beat taken, so that a long row may take its time
    task automatic wait_results(input int count);
        int waited = 0;
        int seen = result_next;
        while (result_next < count) begin
            @(posedge clk);
            if (result_next != seen) begin
                seen = result_next;
                waited = 0;
            end
            if (++waited > WAIT_LIMIT) abort($sformatf("result beat %0d never came", result_next));
        end
    endtask

    task automatic core_reset_assert();
        @(negedge clk);
        rst_n = 1'b0;
    endtask

    task automatic core_reset_release();
        @(negedge clk);
        rst_n = 1'b1;
    endtask

    task automatic restart_sources(input int row);
        ref_restart_index = row_ref_base(row);
        cur_restart_index = row_cur_base(row);
        ref_restart = 1;
        cur_restart = 1;
        @(posedge clk);
        @(posedge clk);
    endtask

    task automatic program_row(input int row);
        write_expect(ADDR_LAMBDA, row_param(row, 3));
        write_expect(ADDR_GAIN_SEED0, row_param(row, 4));
        write_expect(ADDR_OFFSET_SEED0, row_param(row, 5));
        write_expect(ADDR_GAIN_SEED1, row_param(row, 6));
        write_expect(ADDR_OFFSET_SEED1, row_param(row, 7));
    endtask

    function automatic logic [31:0] row_command(input int row);
        return {15'd0, row_param(row, 1) != 0, 7'd0, 9'(row_length(row))};
    endfunction

    // The command counts from the start of its write, since the row may take beats before the response
    task automatic command_row(input int row, input bit aligned = 0);
        logic [1:0] response;
        int commanded_before = rows_commanded;
        bit blocked_before = sources_blocked;
        if (row_param(row, 2) != 0 && !aligned) program_row(row);
        rows_commanded = row + 1;
        sources_blocked = 0;
        axi_write(ADDR_ROW_CMD, row_command(row), 4'hF, response, aligned);
        if (response !== OKAY) begin
            fail($sformatf("row command %0d answered %0d", row, response));
            rows_commanded = commanded_before;
            sources_blocked = blocked_before;
        end
    endtask

    task automatic wait_status_idle();
        logic [31:0] status;
        int waited = 0;
        do begin
            read_register(ADDR_STATUS, status);
            if (++waited > 2000) abort("STATUS never showed an idle engine");
        end while (status[1:0] != 2'b00);
    endtask

    task automatic check_statistics();
        for (int entry = 0; entry < int'(params[5]); entry++) begin
            read_expect(ADDR_REF_STATS + 13'(8 * entry), stats_words[entry][31:0]);
            read_expect(ADDR_REF_STATS + 13'(8 * entry + 4), stats_words[entry][63:32]);
            if (axi_response_edges > 8) fail("statistics read took more than 8 axi_clk cycles");
        end
        for (int entry = 0; entry < int'(params[6]); entry++) begin
            read_expect(ADDR_MATCH_STATS + 13'(8 * entry), stats_words[256 + entry][31:0]);
            read_expect(ADDR_MATCH_STATS + 13'(8 * entry + 4), stats_words[256 + entry][63:32]);
            if (axi_response_edges > 8) fail("statistics read took more than 8 axi_clk cycles");
        end
    endtask

    task automatic finish_case();
        wait_results(result_total());
        wait_cycles(300);
        wait_status_idle();
        check_statistics();
        read_expect(ADDR_MB_COUNT, params[1]);
        read_expect(ADDR_STATUS, 32'd0, OKAY, 32'h7);
    endtask

    // Rows of a case back to back, the second command waiting in the buffer
    task automatic run_rows();
        for (int row = 0; row < row_total; row++) begin
            command_row(row);
            wait_cycles(20);
        end
    endtask

    // ------------------------------------------------------------------
    // Set-up
    // ------------------------------------------------------------------

    task automatic load_case();
        string folder;
        string suffix;
        if (!$value$plusargs("cases=%s", folder)) folder = "tests/cases";
        folder = {folder, "/", case_name, "/"};
        foreach (params[i]) params[i] = '0;
        $readmemh({folder, "case.hex"}, params);
        $readmemh({folder, "ref.hex"}, ref_memory);
        $readmemh({folder, "cur.hex"}, cur_memory);
        row_total = int'(params[0]);
        if (row_total == 0) abort($sformatf("no case data in %s", folder));
        ref_count = row_ref_end(row_total - 1);
        cur_count = row_cur_end(row_total - 1);
        suffix = $sformatf("_c%0d.hex", columns);
        $readmemh({folder, "expect", suffix}, expect_beats);
        $readmemh({folder, "stats", suffix}, stats_words);
        result_limit = result_total();
        cycle_limit = CYCLE_LIMIT + CYCLES_PER_MB * result_limit / 4;
    endtask

    task automatic start_block();
        logic [31:0] config_word;

        // Both resets fall after time 0, so that their synchronizers see an edge
        axi_phase     = 1'b0;
        ref_valid     = 1'b0;
        ref_data      = '0;
        cur_valid     = 1'b0;
        cur_data      = '0;
        nbr_in_valid  = 1'b0;
        nbr_in_data   = '0;
        res_ready     = 1'b0;
        nbr_out_ready = 1'b0;
        s_axi_awaddr  = '0;
        s_axi_awvalid = 1'b0;
        s_axi_wdata   = '0;
        s_axi_wstrb   = '0;
        s_axi_wvalid  = 1'b0;
        s_axi_bready  = 1'b0;
        s_axi_araddr  = '0;
        s_axi_arvalid = 1'b0;
        s_axi_rready  = 1'b0;
        scan_en       = 1'b0;
        test_mode     = 1'b0;
        scan_in       = '0;
        first_nbr_after_release = -1;
        core_release_edges = 0;
        #(period_ns / 8.0);
        rst_n         = 1'b0;
        s_axi_aresetn = 1'b0;
        wait_cycles(8);
        @(negedge clk);
        rst_n         = 1'b1;
        s_axi_aresetn = 1'b1;
        wait_cycles(8);

        read_register(ADDR_CONFIG, config_word);
        columns = int'(config_word[7:0]);
        if (columns != 16 && columns != 8) abort($sformatf("CONFIG gives %0d columns", columns));
        load_case();
    endtask

    // ------------------------------------------------------------------
    // Runs
    // ------------------------------------------------------------------

    // Port figures of a sustained row whose macroblocks 0 to count - 1 ran
    // back to back, and of the block whose last beat was held
    task automatic report_figures(input int count, input int held_beat);
        longint interval, worst_interval = 0;
        int latency, measured;
        real mean;

        for (int mb = 1; mb < count; mb++) begin
            interval = result_rise[4 * mb] - result_rise[4 * (mb - 1)];
            if (interval > worst_interval) worst_interval = interval;
        end
        $display("FIGURE mb_cycles %0d", worst_interval);
        if (worst_interval > 65536 / columns + 200) fail($sformatf("%0d cycles per macroblock", worst_interval));
        mean = real'(result_rise[4 * (count - 1)] - result_rise[0]) / real'(count - 1);
        $display("%0d macroblocks back to back, %0.1f cycles each, %0.0f per second at %0.4f ns",
                 count, mean, 1.0e9 / (mean * period_ns), period_ns);

        measured = int'(result_rise[held_beat] - cur_hold_edge);
        latency = measured - PORT_TO_SEARCH - REFERENCE_READS - UPDATE_TO_RESULT;
        $display("FIGURE search_latency_cycles %0d", latency);
        $display("last current beat to first result beat: %0d cycles", measured);
        if (latency < 1 || latency > SEARCH_LATENCY_MAX) fail($sformatf("search latency %0d", latency));

        $display("FIGURE crossing_latency_cycles %0d", crossing_latency_max);
        if (crossing_latency_max != CROSSING_LATENCY || crossing_latency_min != CROSSING_LATENCY) begin
            fail($sformatf("crossing latency %0d to %0d", crossing_latency_min, crossing_latency_max));
        end
        if (crossing_count < 10000) fail($sformatf("only %0d crossing beats", crossing_count));
    endtask

    task automatic test_workload();
        int row1_base = row_result_base(1);
        strict_row_order = 1;
        crossing_measure = 1;
        nbr_enable = 1;

        // Block 1 of the second row waits for its last beat, so the search waits only for it
        cur_hold_index = row_cur_base(1) + 31;
        run_rows();
        wait_results(row1_base + 4);
        wait_cycles(400);
        cur_hold_release = 1;
        wait_results(row1_base + 5);
        finish_case();
        report_figures(row_length(0), row1_base + 4);

        // A lone beat reaches nbr_out in three edges even while the sink is not ready
        nbr_enable = 0;
        wait_cycles(20);
        nbr_out_hold = 1;
        crossing_latency_max = -1;
        crossing_latency_min = 1000;
        nbr_credit = 1;
        nbr_enable = 1;
        wait_cycles(20);
        if (crossing_latency_min != CROSSING_LATENCY || crossing_latency_max != CROSSING_LATENCY) begin
            fail($sformatf("lone crossing beat valid after %0d edges with the sink stalled", crossing_latency_max));
        end

        // The stalled slices hold exactly six beats
        nbr_credit = 20;
        wait_cycles(40);
        if (crossing_queue.size() != 6 || nbr_in_ready) begin
            fail($sformatf("stalled crossing bus holds %0d beats", crossing_queue.size()));
        end
        crossing_measure = 0;
        nbr_out_hold = 0;
        wait_cycles(40);
        if (crossing_queue.size() != 0) fail("crossing bus did not drain");
    endtask

    task automatic test_backpressure();
        res_stall = 45;
        nbr_out_stall = 40;
        ref_gap = 25;
        cur_gap = 35;
        nbr_gap = 30;
        nbr_enable = 1;
        run_rows();

        // A long stop of the sink fills the result queue and must stall the engine
        result_stop = 6;
        wait_results(6);
        wait_cycles(12000);
        if (!res_valid) fail("no result waiting after a long sink stop");
        result_stop = 1 << 30;
        finish_case();
        if (crossing_count < 1000) fail($sformatf("only %0d crossing beats", crossing_count));
    endtask

    task automatic test_two_rows();
        logic [31:0] status;
        strict_row_order = 1;
        command_row(0);
        wait_cycles(50);
        command_row(1);
        read_register(ADDR_STATUS, status);
        if (status[1:0] != 2'b11) fail($sformatf("STATUS %08h while a row runs and one waits", status));

        // Seeds written during a row wait for the next frame-start row
        write_expect(ADDR_GAIN_SEED0, 32'd200);
        write_expect(ADDR_OFFSET_SEED0, 32'h050);
        write_expect(ADDR_GAIN_SEED1, 32'd20);
        finish_case();
    endtask

    task automatic test_plain_case();
        nbr_enable = 1;
        nbr_gap = 50;
        nbr_out_stall = 20;
        run_rows();
        finish_case();
    endtask

    // The range edge case follows the vectors case in the same run, from a core reset
    task automatic test_vectors();
        test_plain_case();
        nbr_enable = 0;
        core_reset_assert();
        sources_blocked = 1;
        wait_cycles(6);
        case_name = "range_edges";
        $display("case %s", case_name);
        load_case();
        restart_sources(0);
        result_next = 0;
        rows_commanded = 0;
        cycle_limit = cycle + CYCLE_LIMIT + CYCLES_PER_MB * result_limit / 4;
        core_reset_release();
        wait_cycles(4);
        test_plain_case();
    endtask

    task automatic test_pan_fade();
        test_plain_case();
        for (int beat = 8; beat < result_total(); beat += 2) begin
            int reference = beat % 4 / 2;
            int gain = int'(expect_beats[beat + 1][43:36]);
            int truth = int'(params[2 + reference]);
            if (gain > truth + int'(params[4]) || gain + int'(params[4]) < truth) begin
                fail($sformatf("gain %0d of reference %0d is far from the fade's %0d", gain, reference, truth));
            end
        end
    endtask

    task automatic test_lambda();
        logic [31:0] value;
        int late_mb = row_param(0, 9);
        command_row(0);
        wait_results(4 * late_mb + 1);
        write_expect(ADDR_LAMBDA, row_param(0, 8));
        read_register(ADDR_LAMBDA, value);
        if (value != row_param(0, 8)) fail("LAMBDA did not take the write");
        finish_case();
    endtask

    task automatic test_axi_reset();
        logic [31:0] data;
        logic [1:0] response;
        int cut = row_param(0, 10);

        // AXI reset alone, with crossing traffic running
        nbr_enable = 1;
        nbr_gap = 20;
        write_expect(ADDR_LAMBDA, 32'h5A);
        write_expect(ADDR_GAIN_SEED1, 32'h11);
        write_expect(ADDR_OFFSET_SEED0, 32'h123);
        begin
            int crossings_before = crossing_count;
            @(negedge clk);
            s_axi_aresetn = 1'b0;
            wait_cycles(9);
            @(negedge clk);
            s_axi_aresetn = 1'b1;
            axi_edge();
            axi_edge();
            axi_read(ADDR_LAMBDA, data, response, 1, 1);
            if (response !== OKAY || data !== 32'd4) fail($sformatf("LAMBDA %08h after the AXI reset", data));
            if (crossing_count == crossings_before) fail("crossing bus stopped during the AXI reset");
        end
        read_expect(ADDR_GAIN_SEED1, 32'd64);
        read_expect(ADDR_OFFSET_SEED0, 32'd0);

        // AXI reset during the search of macroblock cut, with a command waiting that it must clear
        command_row(0);
        wait_cycles(50);
        write_expect(ADDR_ROW_CMD, row_command(1));
        wait_results(4 * cut + 1);
        @(negedge clk);
        s_axi_aresetn = 1'b0;
        sources_blocked = 1;
        wait_results(4 * cut + 4);
        wait_cycles(200);
        if (ref_ready || cur_ready) fail("ref_ready or cur_ready high after the row was cut");
        @(negedge clk);
        s_axi_aresetn = 1'b1;
        axi_edge();
        axi_edge();
        axi_read(ADDR_LAMBDA, data, response, 1, 1);
        if (response !== OKAY || data !== 32'd4) fail($sformatf("LAMBDA %08h after the AXI reset", data));
        read_expect(ADDR_STATUS, 32'd0, OKAY, 32'h3);
        wait_cycles(100);
        restart_sources(1);
        command_row(1);
        finish_case();
    endtask

    task automatic test_core_reset();
        logic [31:0] data;
        logic [1:0] response;
        int row1_base = row_result_base(1);
        nbr_enable = 1;
        nbr_gap = 10;
        nbr_out_stall = 50;
        res_stall = 30;
        command_row(0);
        wait_cycles(50);
        write_expect(ADDR_ROW_CMD, row_command(1));

        // Stop both sinks inside a result group, so beats wait in the queue and the slices
        result_stop = 5;
        wait_results(5);
        nbr_out_hold = 1;
        wait_cycles(60);
        if (!res_valid) fail("no result beat waiting before the core reset");
        if (!nbr_out_valid) fail("no crossing beat waiting before the core reset");
        core_reset_assert();
        sources_blocked = 1;
        wait_cycles(6);

        // Register side during the reset
        read_expect(ADDR_STATUS, 32'h4, OKAY, 32'h7);
        read_expect(ADDR_REF_STATS, 32'd0, SLVERR);
        write_expect(ADDR_ROW_CMD, row_command(1), SLVERR);
        read_expect(ADDR_MB_COUNT, 32'd0);
        result_stop = 1 << 30;
        nbr_out_hold = 0;
        restart_sources(1);
        result_next = row1_base;
        wait_cycles(10);

        // Release, then a crossing beat, a statistics read and the row command in the first cycle
        first_nbr_after_release = -1;
        core_reset_release();
        @(posedge clk);
        @(posedge clk);
        fork
            begin
                axi_read(ADDR_REF_STATS + 13'd24, data, response, 1, 1);
                if (response !== OKAY || data !== stats_words[3][31:0]) begin
                    fail($sformatf("statistics read after the core reset gave %08h, answer %0d", data, response));
                end
            end
            command_row(1, 1);
        join
        if (first_nbr_release_edges < 2 || first_nbr_release_edges > 3) begin
            fail($sformatf("first crossing beat after the core reset taken at release edge %0d",
                           first_nbr_release_edges + 1));
        end
        finish_case();
    endtask

    task automatic test_registers();
        logic [31:0] data;
        logic [1:0] response;
        logic [12:0] address;
        logic [12:0] unmapped [5] = '{13'h028, 13'h100, 13'h7FC, 13'h1800, 13'h1FFC};

        // Reset values
        read_expect(ADDR_ID, 32'h494D4501);
        read_expect(ADDR_CONFIG, 32'(columns));
        read_expect(ADDR_STATUS, 32'd0);
        read_expect(ADDR_ROW_CMD, 32'd0);
        read_expect(ADDR_LAMBDA, 32'd4);
        read_expect(ADDR_GAIN_SEED0, 32'd64);
        read_expect(ADDR_OFFSET_SEED0, 32'd0);
        read_expect(ADDR_GAIN_SEED1, 32'd64);
        read_expect(ADDR_OFFSET_SEED1, 32'd0);
        read_expect(ADDR_MB_COUNT, 32'd0);

        // Register read timing
        axi_read(ADDR_ID, data, response);
        if (axi_response_edges != 1) fail($sformatf("register read data after %0d cycles", axi_response_edges));
        axi_write(ADDR_LAMBDA, 32'd4, 4'hF, response);
        if (axi_response_edges != 1) fail($sformatf("write response after %0d cycles", axi_response_edges));

        // Handshake order and held responses
        axi_write(ADDR_GAIN_SEED0, 32'd99, 4'hF, response, 0, 3, 0);
        if (response !== OKAY) fail("write with late data refused");
        axi_write(ADDR_GAIN_SEED1, 32'd77, 4'hF, response, 0, 0, 4);
        if (response !== OKAY) fail("write with a late response ready refused");
        axi_read(ADDR_GAIN_SEED0, data, response, 0, 0, 5);
        if (response !== OKAY || data !== 32'd99) fail($sformatf("GAIN_SEED0 read %08h", data));
        read_expect(ADDR_GAIN_SEED1, 32'd77);

        // Read and write of one register in the same cycle
        axi_edge();
        fork
            begin
                axi_read(ADDR_GAIN_SEED1, data, response, 1);
                if (data !== 32'd77) fail($sformatf("read beside a write gave %08h, expected the old value", data));
            end
            write_expect_aligned(ADDR_GAIN_SEED1, 32'd55);
        join
        read_expect(ADDR_GAIN_SEED1, 32'd55);

        // Widths and strobes
        write_expect(ADDR_LAMBDA, 32'hFFFF_FFFF);
        read_expect(ADDR_LAMBDA, 32'hFF);
        write_expect(ADDR_GAIN_SEED0, 32'hFFFF_FFFF);
        read_expect(ADDR_GAIN_SEED0, 32'hFF);
        write_expect(ADDR_OFFSET_SEED0, 32'hFFFF_FFFF);
        read_expect(ADDR_OFFSET_SEED0, 32'h1FF);
        write_expect(ADDR_GAIN_SEED1, 32'hA5A5_A5A5);
        read_expect(ADDR_GAIN_SEED1, 32'hA5);
        write_expect(ADDR_OFFSET_SEED1, 32'h5A5A_5A5A);
        read_expect(ADDR_OFFSET_SEED1, 32'h05A);
        write_expect(ADDR_LAMBDA, 32'h1234_5600, OKAY, 4'b1110);
        read_expect(ADDR_LAMBDA, 32'hFF);
        write_expect(ADDR_LAMBDA, 32'h1234_5678, OKAY, 4'b0001);
        read_expect(ADDR_LAMBDA, 32'h78);
        write_expect(ADDR_OFFSET_SEED0, 32'h0000_0000, OKAY, 4'b0010);
        read_expect(ADDR_OFFSET_SEED0, 32'h0FF);
        write_expect(ADDR_OFFSET_SEED0, 32'h0000_0100, OKAY, 4'b0010);
        write_expect(ADDR_OFFSET_SEED0, 32'h0000_0000, OKAY, 4'b0001);
        read_expect(ADDR_OFFSET_SEED0, 32'h100);
        write_expect(ADDR_OFFSET_SEED1, 32'h0000_0100, OKAY, 4'b0000);
        read_expect(ADDR_OFFSET_SEED1, 32'h05A);

        // Errors
        foreach (unmapped[i]) begin
            address = unmapped[i];
            axi_read(address, data, response);
            if (response !== DECERR) fail($sformatf("read of %03h answered %0d", address, response));
            write_expect(address, 32'h1, DECERR);
        end
        write_expect(ADDR_ID, 32'h0, SLVERR);
        write_expect(ADDR_CONFIG, 32'h0, SLVERR);
        write_expect(ADDR_STATUS, 32'h7, SLVERR);
        write_expect(ADDR_MB_COUNT, 32'h5, SLVERR);
        write_expect(ADDR_REF_STATS, 32'h5, SLVERR);
        write_expect(ADDR_REF_STATS + 13'h7FC, 32'h5, SLVERR);
        write_expect(ADDR_MATCH_STATS + 13'h10, 32'h5, SLVERR);
        read_expect(ADDR_ID, 32'h494D4501);
        read_expect(ADDR_CONFIG, 32'(columns));
        read_expect(ADDR_MB_COUNT, 32'd0);
        write_expect(ADDR_ROW_CMD, 32'h0001_0000, SLVERR);
        write_expect(ADDR_ROW_CMD, 32'h0001_0101, SLVERR);
        write_expect(ADDR_ROW_CMD, 32'h0000_01FF, SLVERR);
        read_expect(ADDR_STATUS, 32'd0, OKAY, 32'h3);

        // Rows: one running, one waiting, a third refused
        command_row(0);
        wait_cycles(40);
        read_expect(ADDR_STATUS, 32'h1, OKAY, 32'h7);
        command_row(1);
        read_expect(ADDR_STATUS, 32'h3, OKAY, 32'h7);
        write_expect(ADDR_ROW_CMD, row_command(1), SLVERR);
        wait_results(5);
        read_expect(ADDR_STATUS, 32'h0000_0103, OKAY, 32'h0000_FF07);
        wait_results(9);
        read_expect(ADDR_STATUS, 32'h0000_0001, OKAY, 32'h0000_FF07);
        finish_case();

        // Back-to-back statistics reads with a core reset landing at different points
        for (int delay = 4; delay <= 26; delay += 2) begin
            fork
                begin
                    axi_read(ADDR_REF_STATS, data, response);
                    check_stats_answer(ADDR_REF_STATS, data, response, stats_words[0][31:0]);
                    axi_read(ADDR_REF_STATS + 13'd4, data, response, 1);
                    check_stats_answer(ADDR_REF_STATS + 13'd4, data, response, stats_words[0][63:32]);
                end
                begin
                    wait_cycles(delay);
                    core_reset_assert();
                end
            join
            wait_cycles(4);
            core_reset_release();
            wait_cycles(6);
        end

        // Statistics across a core reset
        core_reset_assert();
        wait_cycles(4);
        read_expect(ADDR_STATUS, 32'h4, OKAY, 32'h7);
        read_expect(ADDR_REF_STATS, 32'd0, SLVERR);
        read_expect(ADDR_MATCH_STATS + 13'd4, 32'd0, SLVERR);
        read_expect(ADDR_MB_COUNT, 32'd0);
        write_expect(ADDR_ROW_CMD, row_command(1), SLVERR);
        read_expect(ADDR_LAMBDA, 32'(row_param(0, 3)));
        core_reset_release();
        @(posedge clk);
        @(posedge clk);
        axi_read(ADDR_MATCH_STATS, data, response, 1, 1);
        if (response !== OKAY || data !== stats_words[256][31:0]) begin
            fail($sformatf("statistics read after the core reset gave %08h, answer %0d", data, response));
        end
        read_expect(ADDR_STATUS, 32'd0, OKAY, 32'h7);
        read_expect(ADDR_MB_COUNT, 32'd0);
        check_statistics();
    endtask

    task automatic test_long_row();
        int last_mb = row_length(0) - 1;
        strict_row_order = 1;
        crossing_measure = 1;
        nbr_enable = 1;

        // The last block of the long row waits for its last beat, as in the workload
        cur_hold_index = row_cur_base(0) + 16 * last_mb + 15;
        for (int row = 0; row < row_total; row++) begin
            int end_beat = row_result_base(row) + row_result_count(row);
            if (ref_ready || cur_ready) fail($sformatf("ready high before the command of row %0d", row));
            command_row(row);

            // Macroblock index above 127 in STATUS, during the search of reference 1
            if (row == 0) begin
                wait_results(4 * 200 + 1);
                read_expect(ADDR_STATUS, 32'h0000_C801, OKAY, 32'h0000_FF07);
                wait_results(4 * last_mb);
                wait_cycles(400);
                cur_hold_release = 1;
            end

            wait_results(end_beat);
            if (ref_next != row_ref_end(row) || cur_next != row_cur_end(row)) begin
                fail($sformatf("row %0d took %0d stripe beats and %0d block beats", row,
                               ref_next - row_ref_base(row), cur_next - row_cur_base(row)));
            end
            repeat (600) begin
                @(posedge clk);
                if (ref_ready || cur_ready) fail($sformatf("ready high after row %0d ended", row));
            end
        end
        finish_case();
        report_figures(last_mb, 4 * last_mb);
    endtask

    // ------------------------------------------------------------------
    // Main
    // ------------------------------------------------------------------

    initial begin
        if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
        case (test_name)
            "backpressure": case_name = "workload";
            default:        case_name = test_name;
        endcase
        $display("run %s on case %s", test_name, case_name);
        start_block();
        $display("columns %0d, %0d rows, %0d result beats", columns, row_total, result_total());

        case (test_name)
            "workload":     test_workload();
            "backpressure": test_backpressure();
            "two_rows":     test_two_rows();
            "fade":         test_plain_case();
            "gain_clamp":   test_plain_case();
            "vectors":      test_vectors();
            "pan_fade":     test_pan_fade();
            "lambda":       test_lambda();
            "axi_reset":    test_axi_reset();
            "core_reset":   test_core_reset();
            "registers":    test_registers();
            "long_row":     test_long_row();
            default:        abort($sformatf("unknown test %s", test_name));
        endcase
        $display("%0d result beats, %0d crossing beats, %0d cycles", result_next, crossing_count, cycle);
        finish_run();
    end

endmodule
