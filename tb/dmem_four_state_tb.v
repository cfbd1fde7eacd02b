// ============================================================================
// dmem_four_state_tb.v                  Unknown control outputs after reset
// ============================================================================
`timescale 1ns/1ps

module dmem_four_state_tb;

    // Ports close at this edge of their clock after the reset input falls,
    // and every control output is sampled at each later edge.
    parameter CLOSE_EDGES = 2;

    localparam CORE_HALF_NS = 0.578;
    localparam CSR_HALF_NS  = 5.0;
    localparam REPORTED     = 10;

    reg         core_clk;
    reg         core_rst_n;
    reg         req0_valid;
    reg         req1_valid;
    reg  [31:0] req0_addr;
    reg  [31:0] req1_addr;
    reg  [1:0]  req0_op;
    reg  [1:0]  req1_op;
    reg  [63:0] req0_wdata;
    reg  [63:0] req1_wdata;
    reg  [7:0]  req0_be;
    reg  [7:0]  req1_be;
    reg  [5:0]  req0_tag;
    reg  [5:0]  req1_tag;
    wire        issue_stall;
    wire        ret0_valid;
    wire        ret1_valid;
    wire [5:0]  ret0_tag;
    wire [5:0]  ret1_tag;
    wire [63:0] ret0_data;
    wire [63:0] ret1_data;
    reg         dma_req_valid;
    reg         dma_req_write;
    reg  [11:0] dma_req_addr;
    reg  [63:0] dma_req_wdata;
    reg  [7:0]  dma_req_be;
    wire        dma_req_ready;
    wire        dma_rsp_valid;
    wire [63:0] dma_rsp_data;
    reg         dma_rsp_ready;
    reg         csr_clk;
    reg         csr_rst_n;
    reg         csr_req;
    reg         csr_write;
    reg  [5:0]  csr_addr;
    reg  [31:0] csr_wdata;
    wire        csr_ack;
    wire [31:0] csr_rdata;
    wire [7:0]  scan_out;

    dmem dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .req0_valid    (req0_valid),
        .req1_valid    (req1_valid),
        .req0_addr     (req0_addr),
        .req1_addr     (req1_addr),
        .req0_op       (req0_op),
        .req1_op       (req1_op),
        .req0_wdata    (req0_wdata),
        .req1_wdata    (req1_wdata),
        .req0_be       (req0_be),
        .req1_be       (req1_be),
        .req0_tag      (req0_tag),
        .req1_tag      (req1_tag),
        .issue_stall   (issue_stall),
        .ret0_valid    (ret0_valid),
        .ret1_valid    (ret1_valid),
        .ret0_tag      (ret0_tag),
        .ret1_tag      (ret1_tag),
        .ret0_data     (ret0_data),
        .ret1_data     (ret1_data),
        .dma_req_valid (dma_req_valid),
        .dma_req_write (dma_req_write),
        .dma_req_addr  (dma_req_addr),
        .dma_req_wdata (dma_req_wdata),
        .dma_req_be    (dma_req_be),
        .dma_req_ready (dma_req_ready),
        .dma_rsp_valid (dma_rsp_valid),
        .dma_rsp_data  (dma_rsp_data),
        .dma_rsp_ready (dma_rsp_ready),
        .csr_clk       (csr_clk),
        .csr_rst_n     (csr_rst_n),
        .csr_req       (csr_req),
        .csr_write     (csr_write),
        .csr_addr      (csr_addr),
        .csr_wdata     (csr_wdata),
        .csr_ack       (csr_ack),
        .csr_rdata     (csr_rdata),
        .scan_en       (1'b0),
        .scan_mode     (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    initial begin
        core_clk = 1'b0;
        forever #(CORE_HALF_NS) core_clk = !core_clk;
    end

    // The register clock starts off the core clock's grid.
    initial begin
        csr_clk = 1'b0;
        #(1.3);
        forever #(CSR_HALF_NS) csr_clk = !csr_clk;
    end

    // ------------------------------------------------------------------------
    // Checks at every edge once each reset has taken effect
    // ------------------------------------------------------------------------

    integer core_edges;
    integer csr_edges;
    integer core_checked;
    integer csr_checked;
    integer unknowns;
    integer failures;

    initial begin
        core_edges   = -1;
        csr_edges    = -1;
        core_checked = 0;
        csr_checked  = 0;
        unknowns     = 0;
        failures     = 0;
    end

    always @(negedge core_rst_n) begin
        if (core_edges < 0) begin
            core_edges = 0;
        end
    end

    always @(negedge csr_rst_n) begin
        if (csr_edges < 0) begin
            csr_edges = 0;
        end
    end

    // Sampled in the active region of the edge, before any flop updates, so
    // each value is the one that the edge takes.
    always @(posedge core_clk) begin
        if (core_edges >= 0) begin
            core_edges = core_edges + 1;
        end
        if (core_edges > CLOSE_EDGES) begin
            core_checked = core_checked + 1;
            if (^{issue_stall, ret0_valid, ret1_valid, dma_req_ready, dma_rsp_valid, scan_out[6:0]} === 1'bx) begin
                unknowns = unknowns + 1;
                if (unknowns <= REPORTED) begin
                    $display("FAIL %0.3f ns core_clk edge %0d after core_rst_n fell: issue_stall %b ret0_valid %b ret1_valid %b dma_req_ready %b dma_rsp_valid %b scan_out[6:0] %b",
                             $realtime, core_edges, issue_stall, ret0_valid, ret1_valid, dma_req_ready, dma_rsp_valid,
                             scan_out[6:0]);
                end
            end
        end
    end

    always @(posedge csr_clk) begin
        if (csr_edges >= 0) begin
            csr_edges = csr_edges + 1;
        end
        if (csr_edges > CLOSE_EDGES) begin
            csr_checked = csr_checked + 1;
            if (^{csr_ack, scan_out[7]} === 1'bx) begin
                unknowns = unknowns + 1;
                if (unknowns <= REPORTED) begin
                    $display("FAIL %0.3f ns csr_clk edge %0d after csr_rst_n fell: csr_ack %b scan_out[7] %b",
                             $realtime, csr_edges, csr_ack, scan_out[7]);
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Port tasks
    // ------------------------------------------------------------------------

    integer waited;

    // Inputs change at falling edges, where the port flops are stable.
    task core_packet;
        input        valid0;
        input [31:0] addr0;
        input [1:0]  op0;
        input [63:0] data0;
        input [7:0]  be0;
        input [5:0]  tag0;
        input        valid1;
        input [31:0] addr1;
        input [1:0]  op1;
        input [63:0] data1;
        input [7:0]  be1;
        input [5:0]  tag1;
        begin
            @(negedge core_clk);
            waited = 0;
            while (issue_stall !== 1'b0 && waited < 100) begin
                @(negedge core_clk);
                waited = waited + 1;
            end
            if (waited == 100) begin
                $display("FAIL %0.3f ns issue_stall not low within 100 core_clk cycles", $realtime);
                failures = failures + 1;
            end
            req0_valid = valid0;
            req0_addr  = addr0;
            req0_op    = op0;
            req0_wdata = data0;
            req0_be    = be0;
            req0_tag   = tag0;
            req1_valid = valid1;
            req1_addr  = addr1;
            req1_op    = op1;
            req1_wdata = data1;
            req1_be    = be1;
            req1_tag   = tag1;
            @(negedge core_clk);
            req0_valid = 1'b0;
            req1_valid = 1'b0;
        end
    endtask

    task dma_request;
        input        write;
        input [11:0] addr;
        input [63:0] data;
        input [7:0]  be;
        begin
            @(negedge core_clk);
            waited = 0;
            while (dma_req_ready !== 1'b1 && waited < 100) begin
                @(negedge core_clk);
                waited = waited + 1;
            end
            if (waited == 100) begin
                $display("FAIL %0.3f ns dma_req_ready not high within 100 core_clk cycles", $realtime);
                failures = failures + 1;
            end
            dma_req_valid = 1'b1;
            dma_req_write = write;
            dma_req_addr  = addr;
            dma_req_wdata = data;
            dma_req_be    = be;
            @(negedge core_clk);
            dma_req_valid = 1'b0;
        end
    endtask

    task csr_transfer;
        input        write;
        input [5:0]  addr;
        input [31:0] data;
        begin
            @(negedge csr_clk);
            csr_req   = 1'b1;
            csr_write = write;
            csr_addr  = addr;
            csr_wdata = data;
            waited = 0;
            @(negedge csr_clk);
            while (csr_ack !== 1'b1 && waited < 100) begin
                @(negedge csr_clk);
                waited = waited + 1;
            end
            if (waited == 100) begin
                $display("FAIL %0.3f ns no csr_ack for register 0x%02h within 100 csr_clk cycles", $realtime, addr);
                failures = failures + 1;
            end
            @(posedge csr_clk);
            #(0.1);
            csr_req = 1'b0;
        end
    endtask

    integer returns;
    integer responses;

    always @(posedge core_clk) begin
        if (ret0_valid === 1'b1) begin
            returns = returns + 1;
        end
        if (ret1_valid === 1'b1) begin
            returns = returns + 1;
        end
        if (dma_rsp_valid === 1'b1 && dma_rsp_ready === 1'b1) begin
            responses = responses + 1;
        end
    end

    task wait_core;
        input integer cycles;
        integer count;
        begin
            for (count = 0; count < cycles; count = count + 1) begin
                @(posedge core_clk);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        returns       = 0;
        responses     = 0;
        req0_valid    = 1'b0;
        req1_valid    = 1'b0;
        req0_addr     = 32'd0;
        req1_addr     = 32'd0;
        req0_op       = 2'd0;
        req1_op       = 2'd0;
        req0_wdata    = 64'd0;
        req1_wdata    = 64'd0;
        req0_be       = 8'd0;
        req1_be       = 8'd0;
        req0_tag      = 6'd0;
        req1_tag      = 6'd0;
        dma_req_valid = 1'b0;
        dma_req_write = 1'b0;
        dma_req_addr  = 12'd0;
        dma_req_wdata = 64'd0;
        dma_req_be    = 8'd0;
        dma_rsp_ready = 1'b1;
        csr_req       = 1'b0;
        csr_write     = 1'b0;
        csr_addr      = 6'd0;
        csr_wdata     = 32'd0;

        // Both resets asserted from power-on, released apart and off the
        // clock edges
        core_rst_n = 1'bx;
        csr_rst_n  = 1'bx;
        #(0.2);
        core_rst_n = 1'b0;
        csr_rst_n  = 1'b0;
        #(80.3);
        core_rst_n = 1'b1;
        #(23.1);
        csr_rst_n = 1'b1;

        // Idle, then the ports open
        wait_core(20);

        // Two stores, then loads of both and of a doubleword never written
        core_packet(1'b1, 32'h0000_0040, 2'b01, 64'h0123_4567_89AB_CDEF, 8'hFF, 6'd0,
                    1'b1, 32'h0000_0088, 2'b01, 64'h5555_AAAA_5555_AAAA, 8'h0F, 6'd0);
        core_packet(1'b1, 32'h0000_0040, 2'b00, 64'd0, 8'hFF, 6'd1,
                    1'b1, 32'h0000_0088, 2'b10, 64'd0, 8'h0F, 6'd2);
        core_packet(1'b1, 32'h0000_0700, 2'b00, 64'd0, 8'hFF, 6'd3,
                    1'b0, 32'd0, 2'b00, 64'd0, 8'h00, 6'd0);

        // DMA write and read of one doubleword
        dma_request(1'b1, 12'h010, 64'hFEDC_BA98_7654_3210, 8'hFF);
        dma_request(1'b0, 12'h010, 64'd0, 8'h00);

        wait_core(40);
        if (returns != 3) begin
            $display("FAIL %0.3f ns %0d load returns, not 3", $realtime, returns);
            failures = failures + 1;
        end
        if (responses != 1) begin
            $display("FAIL %0.3f ns %0d DMA responses, not 1", $realtime, responses);
            failures = failures + 1;
        end

        // Register reads and a write
        csr_transfer(1'b0, 6'h00, 32'd0);
        csr_transfer(1'b1, 6'h01, 32'd4);
        csr_transfer(1'b0, 6'h02, 32'd0);

        wait_core(20);

        $display("checked %0d core_clk and %0d csr_clk edges from edge %0d after each reset input fell",
                 core_checked, csr_checked, CLOSE_EDGES + 1);
        if (core_checked == 0 || csr_checked == 0) begin
            $display("FAIL no edge was checked");
            failures = failures + 1;
        end
        if (unknowns != 0) begin
            $display("FAIL %0d sampled edges with an unknown control output", unknowns);
        end
        if (unknowns == 0 && failures == 0) begin
            $display("FOUR STATE PASS");
        end else begin
            $display("FOUR STATE FAIL");
        end
        $finish;
    end

    // ------------------------------------------------------------------------
    // Watchdog
    // ------------------------------------------------------------------------

    initial begin
        #(20000);
        $display("FAIL watchdog at %0.3f ns", $realtime);
        $display("FOUR STATE FAIL");
        $finish;
    end

endmodule
