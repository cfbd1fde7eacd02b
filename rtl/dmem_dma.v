// ============================================================================
// dmem_dma.v                            DMA port and bank issue
// ============================================================================
`default_nettype none

module dmem_dma (
    input  wire        clk,
    input  wire        port_reset_n,
    input  wire        reset_n,

    input  wire        dma_req_valid,
    input  wire        dma_req_write,
    input  wire [11:0] dma_req_addr,
    input  wire [63:0] dma_req_wdata,
    input  wire [7:0]  dma_req_be,
    output wire        dma_req_ready,
    output wire        dma_rsp_valid,
    output wire [63:0] dma_rsp_data,
    input  wire        dma_rsp_ready,

    output wire        issue_valid,
    output wire [3:0]  issue_bank,
    output wire        issue_write,
    output wire [7:0]  issue_row,
    output wire [63:0] issue_wdata,
    output wire [7:0]  issue_be,
    input  wire [15:0] bank_taken,

    input  wire        read_valid,
    input  wire [63:0] read_data,

    output wire        request_accepted
);

    // ------------------------------------------------------------------------
    // Handshakes
    // ------------------------------------------------------------------------
    reg  ready_reg;
    reg  response0_valid;

    assign dma_req_ready = ready_reg;
    assign dma_rsp_valid = response0_valid;

    wire accept       = dma_req_valid & dma_req_ready;
    wire taken        = |bank_taken;
    wire response_pop = dma_rsp_valid & dma_rsp_ready;

    // ------------------------------------------------------------------------
    // Skid buffer, entry 0 drives the bank broadcast
    // ------------------------------------------------------------------------
    reg         request0_valid;
    reg         request0_write;
    reg  [11:0] request0_addr;
    reg  [63:0] request0_wdata;
    reg  [7:0]  request0_be;
    reg         request1_valid;
    reg         request1_write;
    reg  [11:0] request1_addr;
    reg  [63:0] request1_wdata;
    reg  [7:0]  request1_be;

    // Entry 0 leaves when its bank reports it taken
    wire head_after_take = taken ? request1_valid : request0_valid;
    wire load_entry0     = accept & !head_after_take;
    wire load_entry1     = accept & head_after_take;
    wire request0_next   = head_after_take | accept;
    wire request1_next   = (!taken & request1_valid) | (head_after_take & accept);
    wire write0_next     = taken ? (request1_valid ? request1_write : dma_req_write) : (request0_valid ? request0_write : dma_req_write);

    always @(posedge clk) begin
        if (!reset_n) begin
            request0_valid <= 1'b0;
            request1_valid <= 1'b0;
        end else begin
            request0_valid <= request0_next;
            request1_valid <= request1_next;
        end
    end

    // Request port flop
    always @(posedge clk) begin
        if (!port_reset_n) begin
            ready_reg <= 1'b0;
        end else begin
            ready_reg <= !request1_next;
        end
    end

    always @(posedge clk) begin
        if (taken & request1_valid) begin
            request0_write <= request1_write;
            request0_addr  <= request1_addr;
            request0_wdata <= request1_wdata;
            request0_be    <= request1_be;
        end else if (load_entry0) begin
            request0_write <= dma_req_write;
            request0_addr  <= dma_req_addr;
            request0_wdata <= dma_req_wdata;
            request0_be    <= dma_req_be;
        end
        if (load_entry1) begin
            request1_write <= dma_req_write;
            request1_addr  <= dma_req_addr;
            request1_wdata <= dma_req_wdata;
            request1_be    <= dma_req_be;
        end
    end

    // ------------------------------------------------------------------------
    // Issue and response reservation
    // ------------------------------------------------------------------------
    // reserved counts reads on the broadcast, in a bank, or in the response
    // FIFO. A read goes on the broadcast only while a FIFO entry is free.
    reg        issue_reg;
    reg  [1:0] reserved;

    wire       issue_stays    = issue_reg & !taken;
    wire [1:0] reserved_after = reserved - {1'b0, response_pop};
    wire       activate       = !issue_stays & request0_next & (write0_next | (reserved_after != 2'd2));

    always @(posedge clk) begin
        if (!reset_n) begin
            issue_reg <= 1'b0;
            reserved  <= 2'd0;
        end else begin
            issue_reg <= issue_stays | activate;
            reserved  <= reserved_after + {1'b0, activate & !write0_next};
        end
    end

    // ------------------------------------------------------------------------
    // Response FIFO
    // ------------------------------------------------------------------------
    reg  [63:0] response0_data;
    reg         response1_valid;
    reg  [63:0] response1_data;

    wire        kept_valid    = response_pop ? response1_valid : response0_valid;
    wire        fill_entry0   = read_valid & !kept_valid;
    wire        fill_entry1   = read_valid & kept_valid;

    // Response port flop
    always @(posedge clk) begin
        if (!port_reset_n) begin
            response0_valid <= 1'b0;
        end else begin
            response0_valid <= kept_valid | read_valid;
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            response1_valid <= 1'b0;
        end else begin
            response1_valid <= (!response_pop & response1_valid) | (kept_valid & read_valid);
        end
    end

    always @(posedge clk) begin
        if (response_pop & response1_valid) begin
            response0_data <= response1_data;
        end else if (fill_entry0) begin
            response0_data <= read_data;
        end
        if (fill_entry1) begin
            response1_data <= read_data;
        end
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------
    reg accepted_reg;

    always @(posedge clk) begin
        if (!reset_n) begin
            accepted_reg <= 1'b0;
        end else begin
            accepted_reg <= accept;
        end
    end

    assign dma_rsp_data     = response0_data;
    assign issue_valid      = issue_reg;
    assign issue_bank       = request0_addr[3:0];
    assign issue_write      = request0_write;
    assign issue_row        = request0_addr[11:4];
    assign issue_wdata      = request0_wdata;
    assign issue_be         = request0_be;
    assign request_accepted = accepted_reg;

endmodule

`default_nettype wire
