// ============================================================================
// store_buffer_mutants.sv               Check-stage miter for mutant proofs
// ============================================================================
`default_nettype none

// ----------------------------------------------------------------------------
// Store buffer and request crossbar as wired in dmem
// ----------------------------------------------------------------------------
module store_buffer_check_stage (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_en,

    input  wire [1:0]   check_pending,
    input  wire [1:0]   check_store,
    input  wire [11:0]  check_addr0,
    input  wire [11:0]  check_addr1,
    input  wire [15:0]  check_bank0,
    input  wire [15:0]  check_bank1,
    input  wire [63:0]  check_data0,
    input  wire [63:0]  check_data1,
    input  wire [7:0]   check_be0,
    input  wire [7:0]   check_be1,
    input  wire         check_split,
    input  wire         check_same,
    input  wire [4:0]   watermark,
    input  wire [3:0]   rob_tail,
    input  wire         rob_free1,
    input  wire         rob_free2,
    input  wire [15:0]  credit_return,

    output wire [1:0]   dispatch,
    output wire [1:0]   rob_write,
    output wire         rob_offset1,
    output wire [1:0]   rob_allocate,
    output wire [1:0]   rob_forward,
    output wire [63:0]  forward_data0,
    output wire [63:0]  forward_data1,
    output wire [1:0]   forward_event,
    output wire         hold_event,
    output wire [7:0]   bank_lane0_row,
    output wire [3:0]   bank_lane0_rob,
    output wire [7:0]   bank_lane1_row,
    output wire [3:0]   bank_lane1_rob,
    output wire [7:0]   bank_lane2_row,
    output wire [63:0]  bank_lane2_data,
    output wire [7:0]   bank_lane2_be,
    output wire [7:0]   bank_lane3_row,
    output wire [63:0]  bank_lane3_data,
    output wire [7:0]   bank_lane3_be,
    output wire [15:0]  bank_grant_valid,
    output wire [31:0]  bank_grant_lane
);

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

    dmem_store_buffer store_buffer (
        .clk           (clk),
        .reset_n       (reset_n),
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

    // dmem's default depth
    dmem_request_xbar #(
        .BANK_QUEUE_DEPTH (3)
    ) request_xbar (
        .clk              (clk),
        .reset_n          (reset_n),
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

endmodule

// ----------------------------------------------------------------------------
// Reference and mutant on shared inputs
// ----------------------------------------------------------------------------
// The .sby script edits one expression in the copy named mutant. reset_n is a
// free input, so resets at any cycle are included.
module store_buffer_mutants (
    input  wire         clk,
    input  wire         reset_n,
    input  wire [1:0]   check_pending,
    input  wire [1:0]   check_store,
    input  wire [11:0]  check_addr0,
    input  wire [11:0]  check_addr1,
    input  wire [15:0]  check_bank0,
    input  wire [15:0]  check_bank1,
    input  wire [63:0]  check_data0,
    input  wire [63:0]  check_data1,
    input  wire [7:0]   check_be0,
    input  wire [7:0]   check_be1,
    input  wire         check_split,
    input  wire         check_same,
    input  wire [4:0]   watermark,
    input  wire [3:0]   rob_tail,
    input  wire         rob_free1,
    input  wire         rob_free2,
    input  wire [15:0]  credit_return
);

    // Functional mode
    wire scan_en = 1'b0;

    localparam OUT_WIDTH = 2 + 2 + 1 + 2 + 2 + 64 + 64 + 2 + 1
                         + 8 + 4 + 8 + 4 + 8 + 64 + 8 + 8 + 64 + 8 + 16 + 32;

    wire [OUT_WIDTH-1:0] reference_out;
    wire [OUT_WIDTH-1:0] mutant_out;

    store_buffer_check_stage reference (
        .clk              (clk),
        .reset_n          (reset_n),
        .scan_en          (scan_en),
        .check_pending    (check_pending),
        .check_store      (check_store),
        .check_addr0      (check_addr0),
        .check_addr1      (check_addr1),
        .check_bank0      (check_bank0),
        .check_bank1      (check_bank1),
        .check_data0      (check_data0),
        .check_data1      (check_data1),
        .check_be0        (check_be0),
        .check_be1        (check_be1),
        .check_split      (check_split),
        .check_same       (check_same),
        .watermark        (watermark),
        .rob_tail         (rob_tail),
        .rob_free1        (rob_free1),
        .rob_free2        (rob_free2),
        .credit_return    (credit_return),
        .dispatch         (reference_out[1:0]),
        .rob_write        (reference_out[3:2]),
        .rob_offset1      (reference_out[4]),
        .rob_allocate     (reference_out[6:5]),
        .rob_forward      (reference_out[8:7]),
        .forward_data0    (reference_out[72:9]),
        .forward_data1    (reference_out[136:73]),
        .forward_event    (reference_out[138:137]),
        .hold_event       (reference_out[139]),
        .bank_lane0_row   (reference_out[147:140]),
        .bank_lane0_rob   (reference_out[151:148]),
        .bank_lane1_row   (reference_out[159:152]),
        .bank_lane1_rob   (reference_out[163:160]),
        .bank_lane2_row   (reference_out[171:164]),
        .bank_lane2_data  (reference_out[235:172]),
        .bank_lane2_be    (reference_out[243:236]),
        .bank_lane3_row   (reference_out[251:244]),
        .bank_lane3_data  (reference_out[315:252]),
        .bank_lane3_be    (reference_out[323:316]),
        .bank_grant_valid (reference_out[339:324]),
        .bank_grant_lane  (reference_out[371:340])
    );

    store_buffer_check_stage mutant (
        .clk              (clk),
        .reset_n          (reset_n),
        .scan_en          (scan_en),
        .check_pending    (check_pending),
        .check_store      (check_store),
        .check_addr0      (check_addr0),
        .check_addr1      (check_addr1),
        .check_bank0      (check_bank0),
        .check_bank1      (check_bank1),
        .check_data0      (check_data0),
        .check_data1      (check_data1),
        .check_be0        (check_be0),
        .check_be1        (check_be1),
        .check_split      (check_split),
        .check_same       (check_same),
        .watermark        (watermark),
        .rob_tail         (rob_tail),
        .rob_free1        (rob_free1),
        .rob_free2        (rob_free2),
        .credit_return    (credit_return),
        .dispatch         (mutant_out[1:0]),
        .rob_write        (mutant_out[3:2]),
        .rob_offset1      (mutant_out[4]),
        .rob_allocate     (mutant_out[6:5]),
        .rob_forward      (mutant_out[8:7]),
        .forward_data0    (mutant_out[72:9]),
        .forward_data1    (mutant_out[136:73]),
        .forward_event    (mutant_out[138:137]),
        .hold_event       (mutant_out[139]),
        .bank_lane0_row   (mutant_out[147:140]),
        .bank_lane0_rob   (mutant_out[151:148]),
        .bank_lane1_row   (mutant_out[159:152]),
        .bank_lane1_rob   (mutant_out[163:160]),
        .bank_lane2_row   (mutant_out[171:164]),
        .bank_lane2_data  (mutant_out[235:172]),
        .bank_lane2_be    (mutant_out[243:236]),
        .bank_lane3_row   (mutant_out[251:244]),
        .bank_lane3_data  (mutant_out[315:252]),
        .bank_lane3_be    (mutant_out[323:316]),
        .bank_grant_valid (mutant_out[339:324]),
        .bank_grant_lane  (mutant_out[371:340])
    );

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------
    wire outputs_agree = (reference_out == mutant_out);

    // ------------------------------------------------------------------------
    // Reference buffer occupancy
    // ------------------------------------------------------------------------
    wire [4:0]  count = reference.store_buffer.count;
    wire [3:0]  head  = reference.store_buffer.head;
    wire [15:0] valid = reference.store_buffer.valid;

    wire occupancy_holds = (count <= 5'd16)
                         & (reference.store_buffer.tail == head + count[3:0])
                         & (reference.store_buffer.drain_valid0 == (count != 5'd0))
                         & (reference.store_buffer.drain_valid1 == (count > 5'd1));

    // ------------------------------------------------------------------------
    // State shared by both copies
    // ------------------------------------------------------------------------
    // The copies may differ only in entries that hold no store and in a
    // staged drain bank whose lane is not valid.
    wire buffer_agrees = (mutant.store_buffer.valid == valid)
                       & (mutant.store_buffer.head == head)
                       & (mutant.store_buffer.tail == reference.store_buffer.tail)
                       & (mutant.store_buffer.count == count)
                       & (mutant.store_buffer.drain_valid0 == reference.store_buffer.drain_valid0)
                       & (mutant.store_buffer.drain_valid1 == reference.store_buffer.drain_valid1)
                       & (mutant.store_buffer.hold_state == reference.store_buffer.hold_state)
                       & (mutant.store_buffer.hold_oldest == reference.store_buffer.hold_oldest)
                       & (mutant.store_buffer.head_wait == reference.store_buffer.head_wait)
                       & (mutant.store_buffer.head_old == reference.store_buffer.head_old)
                       & (mutant.store_buffer.forward_count == reference.store_buffer.forward_count)
                       & (mutant.store_buffer.mark_enter0 == reference.store_buffer.mark_enter0)
                       & (mutant.store_buffer.mark_enter1 == reference.store_buffer.mark_enter1)
                       & (mutant.store_buffer.mark_match0 == reference.store_buffer.mark_match0)
                       & (mutant.store_buffer.mark_match1 == reference.store_buffer.mark_match1)
                       & (mutant.store_buffer.mark_be0 == reference.store_buffer.mark_be0)
                       & (mutant.store_buffer.mark_be1 == reference.store_buffer.mark_be1)
                       & (!reference.store_buffer.drain_valid0
                          | (mutant.store_buffer.drain_bank0 == reference.store_buffer.drain_bank0))
                       & (!reference.store_buffer.drain_valid1
                          | (mutant.store_buffer.drain_bank1 == reference.store_buffer.drain_bank1));

    wire crossbar_agrees = (mutant.request_xbar.cancel_return == reference.request_xbar.cancel_return)
                         & (mutant.request_xbar.grant_valid == reference.request_xbar.grant_valid)
                         & (mutant.request_xbar.grant_lane == reference.request_xbar.grant_lane)
                         & (mutant.request_xbar.row0 == reference.request_xbar.row0)
                         & (mutant.request_xbar.rob0 == reference.request_xbar.rob0)
                         & (mutant.request_xbar.row1 == reference.request_xbar.row1)
                         & (mutant.request_xbar.rob1 == reference.request_xbar.rob1)
                         & (mutant.request_xbar.row2 == reference.request_xbar.row2)
                         & (mutant.request_xbar.data2 == reference.request_xbar.data2)
                         & (mutant.request_xbar.be2 == reference.request_xbar.be2)
                         & (mutant.request_xbar.row3 == reference.request_xbar.row3)
                         & (mutant.request_xbar.data3 == reference.request_xbar.data3)
                         & (mutant.request_xbar.be3 == reference.request_xbar.be3);

    wire [15:0] credits_agree;
    wire [15:0] entries_agree;

    genvar b;
    genvar e;

    generate
        for (b = 0; b < 16; b = b + 1) begin : bank
            assign credits_agree[b] = (mutant.request_xbar.credit[b] == reference.request_xbar.credit[b]);
        end

        // Valid bits from head and count, and equal stored entries
        for (e = 0; e < 16; e = e + 1) begin : entry
            wire [3:0] offset = e[3:0] - head;

            assign entries_agree[e] = (valid[e] == ({1'b0, offset} < count))
                                    & (!valid[e]
                                       | ((mutant.store_buffer.entry[e].addr_reg == reference.store_buffer.entry[e].addr_reg)
                                          & (mutant.store_buffer.entry[e].data_reg == reference.store_buffer.entry[e].data_reg)
                                          & (mutant.store_buffer.entry[e].be_reg == reference.store_buffer.entry[e].be_reg)
                                          & (mutant.store_buffer.shadow[e] == reference.store_buffer.shadow[e])));
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Property
    // ------------------------------------------------------------------------
    // One assertion holds every invariant, because the induction step needs
    // all of them as its hypothesis.
    always @* begin
        assert (outputs_agree & occupancy_holds & buffer_agrees & crossbar_agrees
                & (&credits_agree) & (&entries_agree));
    end

endmodule

`default_nettype wire
