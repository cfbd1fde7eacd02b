// ============================================================================
// four_state_unreset_ack.v              Register acknowledge without reset
// ============================================================================

// Fails: csr_ack
// The core side follows the reset; csr_ack comes from a flop that no reset
// reaches, so it stays unknown after power-on.
module dmem (
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        req0_valid,
    input  wire        req1_valid,
    input  wire [31:0] req0_addr,
    input  wire [31:0] req1_addr,
    input  wire [1:0]  req0_op,
    input  wire [1:0]  req1_op,
    input  wire [63:0] req0_wdata,
    input  wire [63:0] req1_wdata,
    input  wire [7:0]  req0_be,
    input  wire [7:0]  req1_be,
    input  wire [5:0]  req0_tag,
    input  wire [5:0]  req1_tag,
    output wire        issue_stall,
    output wire        ret0_valid,
    output wire        ret1_valid,
    output wire [5:0]  ret0_tag,
    output wire [5:0]  ret1_tag,
    output wire [63:0] ret0_data,
    output wire [63:0] ret1_data,
    input  wire        dma_req_valid,
    input  wire        dma_req_write,
    input  wire [11:0] dma_req_addr,
    input  wire [63:0] dma_req_wdata,
    input  wire [7:0]  dma_req_be,
    output wire        dma_req_ready,
    output wire        dma_rsp_valid,
    output wire [63:0] dma_rsp_data,
    input  wire        dma_rsp_ready,
    input  wire        csr_clk,
    input  wire        csr_rst_n,
    input  wire        csr_req,
    input  wire        csr_write,
    input  wire [5:0]  csr_addr,
    input  wire [31:0] csr_wdata,
    output wire        csr_ack,
    output wire [31:0] csr_rdata,
    input  wire        scan_en,
    input  wire        scan_mode,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    reg stall_reg;
    reg ack_reg;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            stall_reg <= 1'b1;
        end else begin
            stall_reg <= 1'b0;
        end
    end

    always @(posedge csr_clk) begin
        if (csr_req) begin
            ack_reg <= !ack_reg;
        end
    end

    assign issue_stall   = stall_reg;
    assign ret0_valid    = 1'b0;
    assign ret1_valid    = 1'b0;
    assign ret0_tag      = 6'd0;
    assign ret1_tag      = 6'd0;
    assign ret0_data     = 64'd0;
    assign ret1_data     = 64'd0;
    assign dma_req_ready = !stall_reg;
    assign dma_rsp_valid = 1'b0;
    assign dma_rsp_data  = 64'd0;
    assign csr_ack       = ack_reg;
    assign csr_rdata     = 32'd0;
    assign scan_out      = 8'd0;

endmodule
