// ============================================================================
// dmem.v                                Rothesay-DMEM data memory top
// ============================================================================
`default_nettype none

module dmem #(
    parameter BANK_QUEUE_DEPTH = 3
) (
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

    genvar b;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    wire core_port_reset_n;
    wire core_reset_n;
    wire core_domain_reset_n;
    wire csr_port_reset_n;
    wire csr_reset_n;

    dmem_reset_sync core_reset_sync (
        .clk            (core_clk),
        .async_reset_n  (core_rst_n),
        .scan_mode      (scan_mode),
        .port_reset_n   (core_port_reset_n),
        .reset_n        (core_reset_n),
        .domain_reset_n (core_domain_reset_n)
    );

    dmem_reset_sync csr_reset_sync (
        .clk            (csr_clk),
        .async_reset_n  (csr_rst_n),
        .scan_mode      (scan_mode),
        .port_reset_n   (csr_port_reset_n),
        .reset_n        (csr_reset_n),
        .domain_reset_n ()
    );

    // Chains are stitched on the database after synthesis
    assign scan_out = 8'd0;

    // ------------------------------------------------------------------------
    // Intake
    // ------------------------------------------------------------------------
    wire [1:0]  check_pending;
    wire [1:0]  check_store;
    wire [1:0]  check_sign;
    wire [11:0] check_addr0;
    wire [11:0] check_addr1;
    wire [15:0] check_bank0;
    wire [15:0] check_bank1;
    wire [63:0] check_data0;
    wire [63:0] check_data1;
    wire [7:0]  check_be0;
    wire [7:0]  check_be1;
    wire [5:0]  check_tag0;
    wire [5:0]  check_tag1;
    wire        check_split;
    wire        check_same;
    wire [1:0]  dispatch;
    wire [1:0]  load_event;
    wire [1:0]  store_event;
    wire        stall_event;

    dmem_intake intake (
        .clk           (core_clk),
        .port_reset_n  (core_port_reset_n),
        .reset_n       (core_reset_n),
        .scan_en       (scan_en),
        .req0_valid    (req0_valid),
        .req0_addr     (req0_addr),
        .req0_op       (req0_op),
        .req0_wdata    (req0_wdata),
        .req0_be       (req0_be),
        .req0_tag      (req0_tag),
        .req1_valid    (req1_valid),
        .req1_addr     (req1_addr),
        .req1_op       (req1_op),
        .req1_wdata    (req1_wdata),
        .req1_be       (req1_be),
        .req1_tag      (req1_tag),
        .issue_stall   (issue_stall),
        .check_pending (check_pending),
        .check_store   (check_store),
        .check_sign    (check_sign),
        .check_addr0   (check_addr0),
        .check_addr1   (check_addr1),
        .check_bank0   (check_bank0),
        .check_bank1   (check_bank1),
        .check_data0   (check_data0),
        .check_data1   (check_data1),
        .check_be0     (check_be0),
        .check_be1     (check_be1),
        .check_tag0    (check_tag0),
        .check_tag1    (check_tag1),
        .check_split   (check_split),
        .check_same    (check_same),
        .dispatch      (dispatch),
        .load_event    (load_event),
        .store_event   (store_event),
        .stall_event   (stall_event)
    );

    // ------------------------------------------------------------------------
    // Store buffer and check stage
    // ------------------------------------------------------------------------
    wire [4:0]  watermark;
    wire [3:0]  rob_tail;
    wire        rob_free1;
    wire        rob_free2;
    wire [3:0]  lane_request;
    wire [15:0] lane0_bank;
    wire [15:0] lane1_bank;
    wire [15:0] lane2_bank;
    wire [15:0] lane3_bank;
    wire        lane1_after0;
    wire        lane2_after0;
    wire        drain_first;
    wire [3:0]  lane_grant;
    wire [3:0]  lane_cancel;
    wire [7:0]  lane0_row;
    wire [3:0]  lane0_rob;
    wire [7:0]  lane1_row;
    wire [3:0]  lane1_rob;
    wire [7:0]  lane2_row;
    wire [63:0] lane2_data;
    wire [7:0]  lane2_be;
    wire [7:0]  lane3_row;
    wire [63:0] lane3_data;
    wire [7:0]  lane3_be;
    wire [1:0]  rob_write;
    wire        rob_offset1;
    wire [1:0]  rob_allocate;
    wire [1:0]  rob_forward;
    wire [63:0] forward_data0;
    wire [63:0] forward_data1;
    wire [1:0]  forward_event;
    wire        hold_event;

    dmem_store_buffer store_buffer (
        .clk           (core_clk),
        .reset_n       (core_reset_n),
        .scan_en       (scan_en),
        .check_pending (check_pending),
        .check_store   (check_store),
        .check_addr0   (check_addr0),
        .check_addr1   (check_addr1),
        .check_bank0   (check_bank0),
        .check_bank1   (check_bank1),
        .check_data0   (check_data0),
        .check_data1   (check_data1),
        .check_be0     (check_be0),
        .check_be1     (check_be1),
        .check_split   (check_split),
        .check_same    (check_same),
        .dispatch      (dispatch),
        .watermark     (watermark),
        .rob_tail      (rob_tail),
        .rob_free1     (rob_free1),
        .rob_free2     (rob_free2),
        .lane_request  (lane_request),
        .lane0_bank    (lane0_bank),
        .lane1_bank    (lane1_bank),
        .lane2_bank    (lane2_bank),
        .lane3_bank    (lane3_bank),
        .lane1_after0  (lane1_after0),
        .lane2_after0  (lane2_after0),
        .drain_first   (drain_first),
        .lane_grant    (lane_grant),
        .lane_cancel   (lane_cancel),
        .lane0_row     (lane0_row),
        .lane0_rob     (lane0_rob),
        .lane1_row     (lane1_row),
        .lane1_rob     (lane1_rob),
        .lane2_row     (lane2_row),
        .lane2_data    (lane2_data),
        .lane2_be      (lane2_be),
        .lane3_row     (lane3_row),
        .lane3_data    (lane3_data),
        .lane3_be      (lane3_be),
        .rob_write     (rob_write),
        .rob_offset1   (rob_offset1),
        .rob_allocate  (rob_allocate),
        .rob_forward   (rob_forward),
        .forward_data0 (forward_data0),
        .forward_data1 (forward_data1),
        .forward_event (forward_event),
        .hold_event    (hold_event)
    );

    // ------------------------------------------------------------------------
    // Request crossbar
    // ------------------------------------------------------------------------
    wire [15:0] credit_return;
    wire [7:0]  bank_lane0_row;
    wire [3:0]  bank_lane0_rob;
    wire [7:0]  bank_lane1_row;
    wire [3:0]  bank_lane1_rob;
    wire [7:0]  bank_lane2_row;
    wire [63:0] bank_lane2_data;
    wire [7:0]  bank_lane2_be;
    wire [7:0]  bank_lane3_row;
    wire [63:0] bank_lane3_data;
    wire [7:0]  bank_lane3_be;
    wire [15:0] bank_grant_valid;
    wire [31:0] bank_grant_lane;

    dmem_request_xbar #(
        .BANK_QUEUE_DEPTH (BANK_QUEUE_DEPTH)
    ) request_xbar (
        .clk              (core_clk),
        .reset_n          (core_reset_n),
        .lane_request     (lane_request),
        .lane0_bank       (lane0_bank),
        .lane1_bank       (lane1_bank),
        .lane2_bank       (lane2_bank),
        .lane3_bank       (lane3_bank),
        .lane1_after0     (lane1_after0),
        .lane2_after0     (lane2_after0),
        .drain_first      (drain_first),
        .lane_grant       (lane_grant),
        .lane_cancel      (lane_cancel),
        .lane0_row        (lane0_row),
        .lane0_rob        (lane0_rob),
        .lane1_row        (lane1_row),
        .lane1_rob        (lane1_rob),
        .lane2_row        (lane2_row),
        .lane2_data       (lane2_data),
        .lane2_be         (lane2_be),
        .lane3_row        (lane3_row),
        .lane3_data       (lane3_data),
        .lane3_be         (lane3_be),
        .credit_return    (credit_return),
        .bank_lane0_row   (bank_lane0_row),
        .bank_lane0_rob   (bank_lane0_rob),
        .bank_lane1_row   (bank_lane1_row),
        .bank_lane1_rob   (bank_lane1_rob),
        .bank_lane2_row   (bank_lane2_row),
        .bank_lane2_data  (bank_lane2_data),
        .bank_lane2_be    (bank_lane2_be),
        .bank_lane3_row   (bank_lane3_row),
        .bank_lane3_data  (bank_lane3_data),
        .bank_lane3_be    (bank_lane3_be),
        .bank_grant_valid (bank_grant_valid),
        .bank_grant_lane  (bank_grant_lane)
    );

    // ------------------------------------------------------------------------
    // DMA port
    // ------------------------------------------------------------------------
    wire        dma_issue_valid;
    wire [3:0]  dma_issue_bank;
    wire        dma_issue_write;
    wire [7:0]  dma_issue_row;
    wire [63:0] dma_issue_wdata;
    wire [7:0]  dma_issue_be;
    wire [15:0] dma_taken;
    wire        dma_read_valid;
    wire [63:0] dma_read_data;
    wire        dma_accepted;

    dmem_dma dma (
        .clk              (core_clk),
        .port_reset_n     (core_port_reset_n),
        .reset_n          (core_reset_n),
        .dma_req_valid    (dma_req_valid),
        .dma_req_write    (dma_req_write),
        .dma_req_addr     (dma_req_addr),
        .dma_req_wdata    (dma_req_wdata),
        .dma_req_be       (dma_req_be),
        .dma_req_ready    (dma_req_ready),
        .dma_rsp_valid    (dma_rsp_valid),
        .dma_rsp_data     (dma_rsp_data),
        .dma_rsp_ready    (dma_rsp_ready),
        .issue_valid      (dma_issue_valid),
        .issue_bank       (dma_issue_bank),
        .issue_write      (dma_issue_write),
        .issue_row        (dma_issue_row),
        .issue_wdata      (dma_issue_wdata),
        .issue_be         (dma_issue_be),
        .bank_taken       (dma_taken),
        .read_valid       (dma_read_valid),
        .read_data        (dma_read_data),
        .request_accepted (dma_accepted)
    );

    // ------------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------------
    wire [15:0]   result_valid;
    wire [15:0]   result_more;
    wire [15:0]   result_incoming;
    wire [63:0]   result_rob;
    wire [1023:0] result_data;
    wire [15:0]   result_release;
    wire [15:0]   bank_dma_read_valid;
    wire [1023:0] bank_dma_read_data;

    generate
        for (b = 0; b < 16; b = b + 1) begin : bank
            dmem_bank #(
                .BANK_INDEX       (b),
                .BANK_QUEUE_DEPTH (BANK_QUEUE_DEPTH)
            ) channel (
                .clk             (core_clk),
                .reset_n         (core_reset_n),
                .scan_en         (scan_en),
                .lane0_row       (bank_lane0_row),
                .lane0_rob       (bank_lane0_rob),
                .lane1_row       (bank_lane1_row),
                .lane1_rob       (bank_lane1_rob),
                .lane2_row       (bank_lane2_row),
                .lane2_data      (bank_lane2_data),
                .lane2_be        (bank_lane2_be),
                .lane3_row       (bank_lane3_row),
                .lane3_data      (bank_lane3_data),
                .lane3_be        (bank_lane3_be),
                .grant_valid     (bank_grant_valid[b]),
                .grant_lane      (bank_grant_lane[2*b +: 2]),
                .credit_return   (credit_return[b]),
                .result_valid    (result_valid[b]),
                .result_more     (result_more[b]),
                .result_incoming (result_incoming[b]),
                .result_rob      (result_rob[4*b +: 4]),
                .result_data     (result_data[64*b +: 64]),
                .result_release  (result_release[b]),
                .dma_valid       (dma_issue_valid),
                .dma_bank        (dma_issue_bank),
                .dma_write       (dma_issue_write),
                .dma_row         (dma_issue_row),
                .dma_wdata       (dma_issue_wdata),
                .dma_be          (dma_issue_be),
                .dma_taken       (dma_taken[b]),
                .dma_read_valid  (bank_dma_read_valid[b]),
                .dma_read_data   (bank_dma_read_data[64*b +: 64])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Return crossbar
    // ------------------------------------------------------------------------
    wire        return0_valid;
    wire [3:0]  return0_rob;
    wire [63:0] return0_data;
    wire        return1_valid;
    wire [3:0]  return1_rob;
    wire [63:0] return1_data;

    dmem_return_xbar return_xbar (
        .clk             (core_clk),
        .reset_n         (core_reset_n),
        .result_valid    (result_valid),
        .result_more     (result_more),
        .result_incoming (result_incoming),
        .result_rob      (result_rob),
        .result_data     (result_data),
        .result_release  (result_release),
        .return0_valid   (return0_valid),
        .return0_rob     (return0_rob),
        .return0_data    (return0_data),
        .return1_valid   (return1_valid),
        .return1_rob     (return1_rob),
        .return1_data    (return1_data),
        .dma_read_valid  (bank_dma_read_valid),
        .dma_read_data   (bank_dma_read_data),
        .read_valid      (dma_read_valid),
        .read_data       (dma_read_data)
    );

    // ------------------------------------------------------------------------
    // Reorder buffer
    // ------------------------------------------------------------------------
    dmem_reorder reorder (
        .clk           (core_clk),
        .port_reset_n  (core_port_reset_n),
        .reset_n       (core_reset_n),
        .scan_en       (scan_en),
        .check_tag0    (check_tag0),
        .check_tag1    (check_tag1),
        .check_be0     (check_be0),
        .check_be1     (check_be1),
        .check_sign    (check_sign),
        .rob_write     (rob_write),
        .rob_offset1   (rob_offset1),
        .rob_allocate  (rob_allocate),
        .rob_forward   (rob_forward),
        .forward_data0 (forward_data0),
        .forward_data1 (forward_data1),
        .return0_valid (return0_valid),
        .return0_rob   (return0_rob),
        .return0_data  (return0_data),
        .return1_valid (return1_valid),
        .return1_rob   (return1_rob),
        .return1_data  (return1_data),
        .rob_tail      (rob_tail),
        .rob_free1     (rob_free1),
        .rob_free2     (rob_free2),
        .ret0_valid    (ret0_valid),
        .ret0_tag      (ret0_tag),
        .ret0_data     (ret0_data),
        .ret1_valid    (ret1_valid),
        .ret1_tag      (ret1_tag),
        .ret1_data     (ret1_data)
    );

    // ------------------------------------------------------------------------
    // Register port
    // ------------------------------------------------------------------------
    dmem_csr csr (
        .core_clk            (core_clk),
        .core_reset_n        (core_reset_n),
        .core_domain_reset_n (core_domain_reset_n),
        .csr_clk             (csr_clk),
        .csr_port_reset_n    (csr_port_reset_n),
        .csr_reset_n         (csr_reset_n),
        .csr_req             (csr_req),
        .csr_write           (csr_write),
        .csr_addr            (csr_addr),
        .csr_wdata           (csr_wdata),
        .csr_ack             (csr_ack),
        .csr_rdata           (csr_rdata),
        .watermark           (watermark),
        .load_count          (load_event),
        .store_count         (store_event),
        .forward_count       (forward_event),
        .hold_cycle          (hold_event),
        .stall_cycle         (stall_event),
        .dma_accepted        (dma_accepted)
    );

endmodule

`default_nettype wire
